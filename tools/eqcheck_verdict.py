#!/usr/bin/env python3
# ==========================================================================
# eqcheck_verdict.py  Verdict and named points of an eqcheck report
# ==========================================================================

import argparse
import json
import re
import sys


def point_names(entry):
    """Golden and candidate names of a report entry, whatever its form."""
    if isinstance(entry, str):
        return "", entry
    if not isinstance(entry, dict):
        return "", json.dumps(entry)
    golden = str(entry.get("golden", ""))
    candidate = str(entry.get("candidate", entry.get("point", entry.get("name", ""))))
    return golden, candidate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_json of the run")
    parser.add_argument("--expect", required=True,
                        help="pattern of the candidate point that must be named as failing or undecided")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"EQUIVALENCE FAULT MISSED: no report: {error}")
        return 1

    verdict = report.get("verdict", "")
    print(f"verdict {verdict} (exit {report.get('exit_code')}): {report.get('why', '')}")
    if verdict == "EQUIVALENT" or report.get("exit_code") == 0:
        print("EQUIVALENCE FAULT MISSED: the run passed")
        return 1

    diagnosis = report.get("diagnosis") or {}
    named = []
    for kind, entries in (("failing", diagnosis.get("failing")),
                          ("undecided", diagnosis.get("undecided")),
                          ("different", (report.get("comparison") or {}).get("differences"))):
        if not isinstance(entries, list):
            continue
        for entry in entries:
            golden, candidate = point_names(entry)
            values = entry.get("values") if isinstance(entry, dict) else None
            print(f"{kind} point {candidate}" + (f", golden {golden}" if golden else "")
                  + (f", golden {values[0]} and netlist {values[1]}" if values and len(values) == 2 else ""))
            named.append((kind, candidate))
    for suspect in diagnosis.get("suspects") or []:
        print(f"suspect {suspect.get('cell')} ({suspect.get('type')}), net {suspect.get('net')}, "
              f"should be {suspect.get('should_be')}, proved {str(suspect.get('proved')).lower()}")

    matches = [(kind, candidate) for kind, candidate in named if re.search(arguments.expect, candidate)]
    if not matches:
        print(f"EQUIVALENCE FAULT MISSED: no failing or undecided point matches {arguments.expect}")
        return 1
    kind, candidate = matches[0]
    print(f"EQUIVALENCE FAULT FOUND: {verdict}, {kind} point {candidate}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
