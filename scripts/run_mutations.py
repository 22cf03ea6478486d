#!/usr/bin/env python3
# Plant each fault of the table in a copy of the tree and expect the checks to catch it
import argparse
import csv
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/mutations/table.csv")
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD", "build"), "mutants"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    rows = list(csv.DictReader(open(args.table)))
    if len(rows) < 3:
        print(f"run_mutations: error: the table holds {len(rows)} faults, at least 3 are needed")
        sys.exit(1)
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()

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
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                    env={**os.environ, "BUILD": "build"})
        shutil.rmtree(tree, ignore_errors=True)
        if result.returncode != 0:
            print(f"run_mutations: fault {row['id']} caught", flush=True)
            return "caught"
        print(f"run_mutations: fault {row['id']} escaped, see {log}", flush=True)
        return "escaped"

    # run the faults side by side, each in its own tree
    from concurrent.futures import ThreadPoolExecutor
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(plant_and_check, rows))
    caught = outcomes.count("caught")
    escaped = outcomes.count("escaped")
    broken = outcomes.count("broken")

    print(f"{caught} passed, {escaped + broken} failed")
    sys.exit(0 if escaped == 0 and broken == 0 else 1)


if __name__ == "__main__":
    main()
