#!/usr/bin/env python3
"""Line coverage of the router image from a verilator_coverage info file."""
import argparse
import os
import re
import sys

INFO_RECORDS = {"TN", "SF", "DA", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"}


def fail(message):
    print(f"coverage: error: {message}")
    sys.exit(1)


def read_info(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no coverage record at {path}")
    counts = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text == "end_of_record":
                current = None
                continue
            record, _, value = text.partition(":")
            if record not in INFO_RECORDS or not value:
                fail(f"{path}:{number}: unparsed line '{text}'")
            if record == "SF":
                current = counts.setdefault(value, {})
            elif record == "DA":
                match = re.fullmatch(r"(\d+),(\d+)", value)
                if current is None or not match:
                    fail(f"{path}:{number}: unparsed line '{text}'")
                line, count = int(match.group(1)), int(match.group(2))
                current[line] = current.get(line, 0) + count
    return counts


def simulation_only(path, source):
    """Line numbers of a source that synthesis drops: `ifndef SYNTHESIS regions and the directives."""
    dropped = set()
    stack = []
    for number, text in enumerate(source, 1):
        directive = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", text)
        if not directive:
            if any(level[1] for level in stack):
                dropped.add(number)
            continue
        kind, name = directive.groups()
        dropped.add(number)
        if kind in ("ifdef", "ifndef"):
            stack.append([name == "SYNTHESIS", kind == "ifndef" and name == "SYNTHESIS"])
        elif not stack:
            fail(f"{path}:{number}: `{kind} without `ifdef")
        elif kind == "elsif":
            if stack[-1][0]:
                fail(f"{path}:{number}: `elsif after a SYNTHESIS condition is not handled")
        elif kind == "else":
            if stack[-1][0]:
                stack[-1][1] = not stack[-1][1]
        else:
            stack.pop()
    if stack:
        fail(f"{path}: `ifdef without `endif")
    return dropped


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(str(first) if first == last else f"{first}-{last}" for first, last in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="info file of verilator_coverage --write-info")
    parser.add_argument("--files", required=True, help="file list of the image, such as rtl/router.f")
    parser.add_argument("--minimum", type=float, required=True, help="lowest passing figure in percent")
    parser.add_argument("--missed", action="store_true", help="list the lines that no test reached")
    arguments = parser.parse_args()

    # read the file list and the line records
    if not os.path.isfile(arguments.files):
        fail(f"no file list at {arguments.files}")
    with open(arguments.files) as handle:
        files = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    counts = read_info(arguments.info)
    outside = sorted(name for name in counts if name not in files)

    # count each file's lines, leaving out simulation-only regions
    found_total = hit_total = dropped_total = dropped_hit = 0
    rows = []
    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} of {arguments.files} does not exist")
        with open(name) as handle:
            source = handle.readlines()
        lines = counts.get(name, {})
        beyond = [line for line in lines if line > len(source)]
        if beyond:
            fail(f"{name}: line {beyond[0]} of the record is past the end of the file, so the data is of another source")
        dropped = simulation_only(name, source)
        kept = {line: count for line, count in lines.items() if line not in dropped}
        dropped_total += len(lines) - len(kept)
        dropped_hit += sum(1 for line, count in lines.items() if line in dropped and count > 0)
        if not lines:
            procedural = any(re.match(r"\s*(always\w*|initial|final)\b", text) for text in source)
            package = any(re.match(r"\s*package\b", text) for text in source)
            if procedural and not package:
                fail(f"{name} has procedural code but no line points, so the data is of another build")
            rows.append((name, 0, 0, None, "package, no points" if package else "structural, no points"))
            continue
        hit = sum(1 for count in kept.values() if count > 0)
        missed = [line for line, count in kept.items() if count == 0]
        found_total += len(kept)
        hit_total += hit
        rows.append((name, len(kept), hit, 100.0 * hit / len(kept) if kept else None, ranges(missed)))

    if found_total == 0:
        fail("no line of the image has a coverage point")

    # per-file table and the total
    print(f"{'File':44} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    for name, found, hit, figure, note in rows:
        shown = f"{figure:6.1f}%" if figure is not None else "      -"
        extra = ""
        if figure is None:
            extra = f"  {note}"
        elif arguments.missed and note:
            extra = f"  missed {note}"
        print(f"{name:44} {found:6d} {hit:6d} {shown}{extra}")
    total = 100.0 * hit_total / found_total
    print(f"{'total':44} {found_total:6d} {hit_total:6d} {total:6.2f}%")
    print(f"coverage: {dropped_total} simulation-only lines left out ({dropped_hit} of them hit), "
          f"{len(outside)} files outside {arguments.files} left out")

    if total < arguments.minimum:
        print(f"coverage: FAIL {total:.2f}% of the image's lines are covered, below {arguments.minimum:g}%")
        sys.exit(1)
    print(f"coverage: pass {total:.2f}% of the image's lines are covered, at least {arguments.minimum:g}%")


if __name__ == "__main__":
    main()
