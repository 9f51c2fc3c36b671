#!/usr/bin/env python3
"""Tell whether two GDS streams hold the same records, dates aside.

A GDS stream carries the time it was written in its library and structure
headers (BGNLIB, BGNSTR), so two writes of one layout differ in those bytes
alone. This reads both files record by record, blanks those dates, and
compares the rest. It prints 'gds_same: PASS' with the record count, or
'gds_same: FAIL' with the first record that differs, and exits 1 then.

    python3 scripts/gds_same.py FIRST.gds SECOND.gds
"""
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: 12 two-byte date fields


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record at byte {offset} has length {length}")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = bytes(len(body))
        yield offset, kind, body
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1].strip())
    first, second = sys.argv[1], sys.argv[2]
    count = 0
    try:
        a_iter, b_iter = records(first), records(second)
        while True:
            a = next(a_iter, None)
            b = next(b_iter, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                longer = first if b is None else second
                print(f"gds_same: FAIL {longer} has more records after record {count}")
                return 1
            if a[1:] != b[1:]:
                print(f"gds_same: FAIL record {count} differs (type 0x{a[1]:04x} at byte {a[0]}, "
                      f"type 0x{b[1]:04x} at byte {b[0]})")
                return 1
            count += 1
    except (OSError, ValueError) as error:
        print(f"gds_same: FAIL {error}")
        return 1
    print(f"gds_same: PASS {count} records equal, dates aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
