#!/usr/bin/env python3
# Planted faults and their checks
import argparse
import csv
import os
import re
import shutil
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor


def make_targets():
    # read the rule database of make without building anything
    database = subprocess.run(["make", "--print-data-base", "--question", "--no-builtin-rules", "--no-print-directory",
                               ".DEFAULT"], capture_output=True, text=True).stdout.split("\n")
    targets = set()
    for previous, line in zip([""] + database, database):
        match = re.match(r"^([^\s#:=][^:=]*):(?!=)", line)
        if match and previous != "# Not a target:":
            targets.update(match.group(1).split())
    return targets


def source_files():
    # A copy of the tree has no repository of its own, so take every file but the build folder there.
    top = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True).stdout.strip()
    if top and os.path.samefile(top, "."):
        return subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    files = []
    for folder, subfolders, names in os.walk("."):
        subfolders[:] = [name for name in subfolders if not (folder == "." and name in ("build", ".git"))]
        files += [os.path.relpath(os.path.join(folder, name)) for name in names]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/mutations/table.csv")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD", "build"), "mutants"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds for one fault's check")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.table)))
    if len(rows) < 3:
        print(f"run_mutations: error: the table holds {len(rows)} faults, at least 3 are needed")
        sys.exit(1)

    # A fault shown to be equivalent to the design stays in the table with its reason and is not run.
    equivalent = [row for row in rows if row.get("equivalent")]
    for row in equivalent:
        print(f"run_mutations: fault {row['id']} not run, equivalent: {row['equivalent']}")
    rows = [row for row in rows if not row.get("equivalent")]
    if len(rows) < 3:
        print(f"run_mutations: error: the table holds {len(rows)} faults to run, at least 3 are needed")
        sys.exit(1)

    # check the table before planting anything
    targets = make_targets()
    problems = []
    for row in rows:
        words = row["check"].split()
        if len(words) < 2 or words[0] != "make" or any(word.startswith("-") or "=" in word for word in words[1:]):
            problems.append(f"fault {row['id']}: check '{row['check']}' is not 'make' and its targets")
        problems += [f"fault {row['id']}: make has no target {word}" for word in words[1:] if word not in targets]
        if not row.get("report"):
            problems.append(f"fault {row['id']}: no report pattern")
            continue
        try:
            re.compile(row["report"], re.MULTILINE)
        except re.error as error:
            problems.append(f"fault {row['id']}: report pattern: {error}")
    for problem in problems:
        print(f"run_mutations: error: {problem}")
    if problems:
        sys.exit(1)

    tracked = source_files()

    def plant_and_check(row):
        tree = os.path.join(args.work, f"fault{row['id']}")
        shutil.rmtree(tree, ignore_errors=True)
        for path in tracked:
            os.makedirs(os.path.join(tree, os.path.dirname(path)), exist_ok=True)
            shutil.copy2(path, os.path.join(tree, path))

        # plant the fault on the line it names, wherever that line now stands
        target = os.path.join(tree, row["file"])
        lines = open(target).read().split("\n")
        hits = [index for index, line in enumerate(lines) if line == row["original"]]
        if len(hits) != 1:
            print(f"run_mutations: error: fault {row['id']}: line found {len(hits)} times in {row['file']}")
            return "broken"
        lines[hits[0]] = row["mutated"]
        open(target, "w").write("\n".join(lines))

        print(f"run_mutations: fault {row['id']} ({row['operator']} in {row['file']}): {row['check']}", flush=True)
        log = os.path.join(args.work, f"fault{row['id']}.log")
        # A check that hangs on its fault is stopped with everything it started, and is no catch.
        with open(log, "w") as handle:
            check = subprocess.Popen(row["check"], shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                     env={**os.environ, "BUILD": "build"}, start_new_session=True)
            try:
                returncode = check.wait(timeout=args.time_limit)
            except subprocess.TimeoutExpired:
                os.killpg(check.pid, signal.SIGKILL)
                check.wait()
                returncode = None
        shutil.rmtree(tree, ignore_errors=True)
        if returncode is None:
            print(f"run_mutations: fault {row['id']} not caught: its check ran past {args.time_limit} s, see {log}",
                  flush=True)
            return "timed out"
        output = open(log, errors="replace").read()

        # A failing exit alone is no catch: a copy that does not build, or a tool that stops on it,
        # fails too. The check must also print its own failure report.
        if returncode == 0:
            print(f"run_mutations: fault {row['id']} escaped, see {log}", flush=True)
            return "escaped"
        report = re.search(row["report"], output, re.MULTILINE)
        if report is None:
            print(f"run_mutations: fault {row['id']} not caught: the check stopped without its failure report "
                  f"(build or tool failure), see {log}", flush=True)
            return "not run"
        line = output[output.rfind("\n", 0, report.start()) + 1:].split("\n", 1)[0]
        print(f"run_mutations: fault {row['id']} caught: {line.strip()}", flush=True)
        return "caught"

    # run the faults side by side, each in its own tree
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(plant_and_check, rows))
    caught = outcomes.count("caught")
    print(f"{caught} passed, {len(outcomes) - caught} failed")
    sys.exit(0 if caught == len(outcomes) else 1)


if __name__ == "__main__":
    main()
