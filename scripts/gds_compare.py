#!/usr/bin/env python3
"""Compare two GDS streams of equal length byte for byte, allowing differences only in the
modification and access dates of the BGNLIB and BGNSTR records (the time of writing).
Exit 0 when every other byte is the same, 1 otherwise."""
import struct
import sys


def main(first, second):
    a, b = open(first, "rb").read(), open(second, "rb").read()
    if len(a) != len(b):
        print(f"gds_compare: FAIL lengths differ, {len(a)} and {len(b)} bytes")
        return 1
    dates, pos, records = set(), 0, 0
    while pos < len(a):
        length, kind = struct.unpack(">HH", a[pos:pos + 4])
        if length < 4:
            print(f"gds_compare: FAIL unreadable record at byte {pos}")
            return 1
        if kind in (0x0102, 0x0502):
            dates.update(range(pos + 4, pos + length))
        pos, records = pos + length, records + 1
    differ = [i for i in range(len(a)) if a[i] != b[i]]
    outside = [i for i in differ if i not in dates]
    print(f"gds_compare: {records} records, {len(differ)} bytes differ, {len(outside)} outside the date fields")
    print("gds_compare: FAIL" if outside else "gds_compare: PASS")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
