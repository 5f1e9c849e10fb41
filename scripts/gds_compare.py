#!/usr/bin/env python3
# ============================================================================
# gds_compare.py    Compare two GDS files record by record
# ============================================================================
# Usage: gds_compare.py A.gds B.gds
# Reads both streams as GDSII records and counts the records that differ, by
# record type. The library and structure headers (BGNLIB, BGNSTR) carry the
# time of writing, so two writes of the same layout differ there alone.
# Prints GDS EQUAL when only those headers differ, GDS DIFFERS otherwise,
# and exits 1 on a difference, an unequal record count or a broken stream.

import struct
import sys

TIME_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {index}")
        length, kind = struct.unpack(">HB", data[index:index + 3])
        if length < 4:
            break
        yield kind, data[index:index + length]
        index += length


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py A.gds B.gds")
        return 1
    try:
        first = list(records(sys.argv[1]))
        second = list(records(sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"GDS DIFFERS: {error}")
        return 1
    if len(first) != len(second):
        print(f"GDS DIFFERS: {len(first)} against {len(second)} records")
        return 1
    counts = {}
    for (kind, a), (_, b) in zip(first, second):
        if a != b:
            counts[kind] = counts.get(kind, 0) + 1
    named = ", ".join(f"{TIME_RECORDS.get(k, hex(k))} {n}" for k, n in sorted(counts.items()))
    other = [k for k in counts if k not in TIME_RECORDS]
    if other:
        print(f"GDS DIFFERS: {len(first)} records, differing: {named}")
        return 1
    print(f"GDS EQUAL: {len(first)} records, differing only in time stamps: {named or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
