#!/usr/bin/env python3
# ==========================================================================
# capture_report.py  Summary of the scan capture runs
# ==========================================================================

import argparse
import re
import sys

PART = re.compile(r"CAPTURE (PASS|FAIL) part (\d+) of (\d+): patterns (\d+), bits compared (\d+), "
                  r"bits masked (\d+), faults detected (\d+) of (\d+)")
ENABLES = re.compile(r"test enables of (\d+) gates checked in (\d+) captures and the shift cycles after them, "
                     r"(\d+) wrong$")
SHOWN = ("pattern ", "fault ", "mismatch ", "load ", "test enable", "planted fault", "CAPTURE FAIL part")


def read_part(path):
    """Result and shown lines of one run's log, which ends with the
    simulator's exit code."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        return None, [f"FAIL {path}: {error.strerror}"]
    exits = [line for line in lines if re.match(r"simulator exit \d+$", line)]
    results = [PART.match(line) for line in lines if line.startswith("CAPTURE ")]
    problems = []
    if len(exits) != 1:
        problems.append(f"FAIL {path}: no exit code of the simulator")
    elif exits[0] != "simulator exit 0":
        problems.append(f"FAIL {path}: {exits[0]}")
    if len(results) != 1 or results[0] is None:
        problems.append(f"FAIL {path}: no single parsed CAPTURE line")
        return None, problems + [f"  {line}" for line in lines if line.strip()][-10:]
    shown = [line for line in lines if line.startswith(SHOWN)]
    return results[0], problems + shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="log of each run, the simulator's exit code last")
    args = parser.parse_args()

    totals = dict(patterns=0, compared=0, masked=0, detected=0, faults=0)
    parts = set()
    failed = False
    patterns, faults, others = [], [], []
    enables = [0, 0, 0]
    for path in args.logs:
        result, lines = read_part(path)
        for line in lines:
            checked = ENABLES.match(line)
            if checked:
                enables = [int(checked[1]), enables[1] + int(checked[2]), enables[2] + int(checked[3])]
            elif line.startswith("pattern "):
                patterns.append(line)
            elif line.startswith("fault "):
                faults.append(line)
            else:
                others.append(line)
        if result is None or any(line.startswith("FAIL") for line in lines):
            failed = True
        if result is None:
            continue
        verdict, part, count = result[1], int(result[2]), int(result[3])
        failed |= verdict != "PASS" or count != len(args.logs) or part in parts
        parts.add(part)
        totals["patterns"] += int(result[4])
        totals["compared"] += int(result[5])
        totals["masked"] += int(result[6])
        totals["detected"] += int(result[7])
        totals["faults"] += int(result[8])

    if parts != set(range(len(args.logs))):
        others.append(f"FAIL parts {sorted(parts)}, expected 0 to {len(args.logs) - 1}")
        failed = True
    if enables[1] == 0 or enables[2] > 0:
        failed = True
    if len(faults) != totals["faults"]:
        others.append(f"FAIL {len(faults)} fault lines for {totals['faults']} faults")
        failed = True

    number = lambda line: int(line.split()[1])
    for line in sorted(patterns, key=number) + sorted(faults) + list(dict.fromkeys(others)):
        print(line)
    print(f"test enables of {enables[0]} gates checked in {enables[1]} captures and the shift cycles after them, "
          f"{enables[2]} wrong")
    summary = (f"patterns {totals['patterns']}, bits compared {totals['compared']}, bits masked {totals['masked']}, "
               f"faults detected {totals['detected']} of {totals['faults']}")
    print(f"CAPTURE {'FAIL' if failed else 'PASS'} {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
