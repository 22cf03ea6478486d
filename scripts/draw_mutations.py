#!/usr/bin/env python3
# Draw planted faults into the committed fault table
import argparse
import csv
import hashlib
import os
import random
import re

TABLE = "tests/mutations/table.csv"
FIELDS = ["id", "file", "original", "operator", "mutated", "check", "report"]

RTL_FILES = ["rtl/common/async_fifo.sv", "rtl/common/bit_sync.sv", "rtl/common/reset_sync.sv",
             "rtl/common/clock_monitor.sv", "rtl/io/rgmii_rx_io.sv", "rtl/io/rgmii_tx_io.sv",
             "rtl/io/bidir_register.sv", "rtl/io/clock_reset.sv"]
SETTING_FILES = ["doc/io_settings.txt", "scripts/pinplan.py"]


def rtl_operators(line):
    code = line.split("//", 1)[0]
    options = []
    if "&&" in code:
        options.append(("and_to_or", line.replace("&&", "||", 1)))
    if "||" in code:
        options.append(("or_to_and", line.replace("||", "&&", 1)))
    match = re.search(r"\bif \((.+)\)", code)
    if match:
        options.append(("invert_condition", line.replace(f"if ({match[1]})", f"if (!({match[1]}))", 1)))
    if re.search(r"[^<=!]=\s*!", code) or re.search(r"<=\s*!", code):
        options.append(("drop_negation", re.sub(r"(<?=\s*)!", r"\1", line, count=1)))
    match = re.search(r" \+ 1'b1", code)
    if match:
        options.append(("plus_to_minus", line.replace(" + 1'b1", " - 1'b1", 1)))
    match = re.search(r"(?<!['\w])(\d+)(?![\w'])", code)
    if match and "module" not in code and "[" not in code[:match.start()].split("=")[0]:
        value = int(match[1])
        options.append(("constant_off_by_one", line[:match.start()] + str(value + 1) + line[match.end():]))
    return options


def setting_operators(path, line):
    options = []
    if path.endswith("io_settings.txt"):
        match = re.match(r"(\w+\s*=\s*)(\d+)(.*)", line)
        if match and ("DEL_VALUE" in match[1] or "_DIV" in match[1] or "ODDR_D" in match[1]):
            value = int(match[2])
            replacement = 1 - value if "ODDR_D" in match[1] else value + 1
            options.append(("setting_changed", f"{match[1]}{replacement}{match[3]}"))
    else:
        match = re.search(r"(\(f?\"[\w\[\]{}]+\", )(\d+\.\d)(\))", line)
        if match:
            options.append(("clock_target_changed", line.replace(match[0], f"{match[1]}{float(match[2]) / 2}{match[3]}", 1)))
    return options


# A new RTL fault faces the whole test suite and the skeleton build until its check is narrowed to
# the target that catches it. The report pattern matches the line by which a check states a failure.
VERDICT = "^[0-9]+ passed, [1-9][0-9]* failed$"
CHECK_ERRORS = "^(io_check|report|crossings|hold|pinplan|gen_hash): error: "


def check_for(path):
    if path.endswith("io_settings.txt"):
        return "make skeleton-synth", "^io_check: error:"
    if path == "scripts/pinplan.py":
        return "make check-generated", "^pinplan: error:"
    return "make mutant-check", f"{VERDICT}|{CHECK_ERRORS}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=int, default=2)
    parser.add_argument("--settings", type=int, default=1)
    parser.add_argument("--seed-name", required=True, help="readable name of this draw")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(TABLE))) if os.path.exists(TABLE) else []
    taken = {(row["file"], row["original"]) for row in rows}
    random_source = random.Random(int(hashlib.sha256(args.seed_name.encode()).hexdigest(), 16))

    def draw(files, operators, count):
        candidates = []
        for path in files:
            for line in open(path).read().splitlines():
                if (path, line) in taken or not line.strip() or line.strip().startswith(("//", "#")):
                    continue
                for operator, mutated in operators(path, line):
                    if mutated != line:
                        candidates.append((path, line, operator, mutated))
        drawn = []
        while candidates and len(drawn) < count:
            choice = candidates.pop(random_source.randrange(len(candidates)))
            if any(choice[0] == d[0] and choice[1] == d[1] for d in drawn):
                continue
            drawn.append(choice)
        return drawn

    new = draw(RTL_FILES, lambda path, line: rtl_operators(line), args.rtl)
    new += draw(SETTING_FILES, setting_operators, args.settings)
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    for path, line, operator, mutated in new:
        check, report = check_for(path)
        rows.append({"id": next_id, "file": path, "original": line, "operator": operator,
                     "mutated": mutated, "check": check, "report": report})
        print(f"draw_mutations: fault {next_id}: {operator} in {path}")
        next_id += 1
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
