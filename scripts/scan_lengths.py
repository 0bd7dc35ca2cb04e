#!/usr/bin/env python3
# ==========================================================================
# scan_lengths.py  Scan chain lengths as a testbench include
# ==========================================================================

import argparse
import re
import sys

CHAINS = 4


def read_chains(path):
    lengths = {}
    counted = {}
    lockups = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) \S+ \S+ (\d+) (\d+)$", line)
        if header:
            chain = int(header[1])
            lengths[chain] = int(header[2])
            lockups[chain] = int(header[3])
            counted[chain] = [0, 0]
        elif chain is not None and re.match(r"\s+flop \S+ \S+ (rising|falling)$", line):
            counted[chain][0] += 1
        elif chain is not None and re.match(r"\s+lockup \S+ \S+$", line):
            counted[chain][1] += 1
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")

    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if counted[chain] != [lengths[chain], lockups[chain]]:
            sys.exit(f"{path}: chain {chain} lists {counted[chain][0]} flops and {counted[chain][1]} "
                     f"lockup latches, its header {lengths[chain]} and {lockups[chain]}")
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
    parser.add_argument("--adjust", action="append", default=[], metavar="CHAIN=DELTA",
                        help="add DELTA to the expected length of CHAIN (planted fault)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    for item in args.adjust:
        match = re.match(r"(\d+)=([+-]?\d+)$", item)
        if not match or int(match[1]) >= CHAINS:
            sys.exit(f"bad --adjust {item}")
        lengths[int(match[1])] += int(match[2])

    rule = "// " + "=" * 74
    with open(args.output, "w") as out:
        out.write(f"{rule}\n// scan_lengths.svh  Chain lengths, written by scripts/scan_lengths.py\n{rule}\n\n")
        out.write(f"localparam int SCAN_LENGTH [{CHAINS}] = '{{{', '.join(str(n) for n in lengths)}}};\n")
    print("scan lengths", " ".join(str(n) for n in lengths))


if __name__ == "__main__":
    main()
