#!/usr/bin/env python3
# ==========================================================================
# drc_summary.py  Markers by rule and densities of a kit DRC run
# ==========================================================================

import argparse
import pathlib
import re
import sys

import klayout.rdb as rdb


def main():
    parser = argparse.ArgumentParser(description="Markers by rule and densities of a kit DRC run")
    parser.add_argument("run_dir", type=pathlib.Path)
    parser.add_argument("--density", action="store_true", help="the run is the density deck alone")
    args = parser.parse_args()

    # A run that stopped early leaves no report, or a log without its end
    reports = sorted(args.run_dir.glob("*.lyrdb"))
    logs = sorted(args.run_dir.glob("*.log"))
    text = "".join(path.read_text(errors="replace") for path in logs)
    finished = "density table completed" if args.density else "Total DRC Run time"
    if not reports or finished not in text:
        print(f"FAIL the run in {args.run_dir} did not finish")
        return 1

    if args.density:
        print(f"{'layer':10s}  {'density':>8s}  limits")
        found = {}
        for name, value, limits in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(\[.*?\])?", text):
            found[name] = (value, limits)
        for name, (value, limits) in found.items():
            print(f"{name:10s}  {value:>7s}%  {limits}")

    markers = {}
    for path in reports:
        database = rdb.ReportDatabase()
        database.load(str(path))
        for category in database.each_category():
            count = category.num_items()
            if count:
                markers[category.name()] = markers.get(category.name(), 0) + count
    for rule, count in sorted(markers.items()):
        print(f"FAIL {rule:24s} {count} markers")
    if markers:
        return 1
    print(f"PASS no markers in {', '.join(path.name for path in reports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
