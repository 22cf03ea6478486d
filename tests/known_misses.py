#!/usr/bin/env python3
# Compare the failed tests of a run with the listed known misses
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("tests", nargs="*", help="every test of the run")
    parser.add_argument("--failed", nargs="*", default=[])
    args = parser.parse_args()

    misses = {}
    for line in open(args.listing):
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(":")
            misses[name.strip()] = reason.strip()

    failed = set(args.failed)
    problems = []
    for name in args.tests:
        if name in failed and name in misses:
            print(f"known miss: {name} ({misses[name]})")
        elif name in failed:
            problems.append(f"{name} failed and is not a listed miss")
        elif name in misses:
            problems.append(f"{name} passed but is still listed as a miss; remove it from {args.listing}")
    for problem in problems:
        print(f"known_misses: error: {problem}")
    listed = sum(1 for name in args.tests if name in misses)
    print(f"{len(args.tests) - len(failed)} passed, {len(failed)} failed ({listed} listed as known misses)")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
