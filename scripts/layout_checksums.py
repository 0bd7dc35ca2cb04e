#!/usr/bin/env python3
# ==========================================================================
# layout_checksums.py  SHA-256 of final DEF and date-free GDS
# ==========================================================================
"""Print the SHA-256 of each DEF and GDS given.

A GDS file carries the time it was written in its BGNLIB and BGNSTR
records, so those dates are zeroed before hashing. Two builds of the same
layout then give the same GDS checksum.
"""

import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {position}")
        if kind in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return hashlib.sha256(bytes(data[:position])).hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: layout_checksums.py FILE.def|FILE.gds ...")
    for path in sys.argv[1:]:
        if path.endswith(".gds"):
            digest = gds_digest(path)
        else:
            digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        print(f"{digest}  {path}")


if __name__ == "__main__":
    main()
