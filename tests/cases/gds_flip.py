#!/usr/bin/env python3
"""Copy a GDS stream with one bit of one coordinate changed.

    python3 tests/cases/gds_flip.py IN.gds OUT.gds

The bit is the lowest of the first XY record's last byte, so the copy still
reads as GDS but draws one point 1 database unit away. scripts/gds_same.py
must fail on the copy against the original.
"""
import struct
import sys

source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
offset = 0
while offset + 4 <= len(data):
    length, kind = struct.unpack(">HH", data[offset:offset + 4])
    if length < 4:
        sys.exit(f"gds_flip: record at byte {offset} has length {length}")
    if kind == 0x1003:  # XY
        data[offset + length - 1] ^= 1
        open(target, "wb").write(data)
        print(f"gds_flip: XY record at byte {offset} changed")
        sys.exit(0)
    offset += length
sys.exit("gds_flip: no XY record")
