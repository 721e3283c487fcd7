#!/usr/bin/env python3
"""Compare two GDS files record by record, apart from their date stamps"""

import argparse
import struct
import sys

# record types whose data are modification and access dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: cut short at byte {offset}")
        length, record_type = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        yield offset, record_type, data[offset + 4:offset + length]
        offset += length
        if record_type == 0x04:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    count = 0
    dated = 0
    try:
        pairs = zip(records(args.first), records(args.second), strict=True)
        for (offset, first_type, first_data), (_, second_type, second_data) in pairs:
            count += 1
            if first_type != second_type:
                print(f"gds-compare: DIFFER at record {count} (byte {offset}): types {first_type:#04x} and {second_type:#04x}")
                sys.exit(1)
            if first_type in DATED_RECORDS:
                dated += 1
                continue
            if first_data != second_data:
                print(f"gds-compare: DIFFER at record {count} (byte {offset}), type {first_type:#04x}")
                sys.exit(1)
    except ValueError as error:
        print(f"gds-compare: DIFFER: {error}")
        sys.exit(1)
    print(f"gds-compare: SAME, {count} records, {dated} date stamps not compared")


if __name__ == "__main__":
    main()
