#!/usr/bin/env python3
# ===========================================================================
# handoff_gds.py : GDS copy with fixed library and cell dates
# ===========================================================================

import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400

# 1 January 2000, 00:00:00, twice (modified and accessed)
FIXED_DATE = struct.pack(">6H", 2000, 1, 1, 0, 0, 0) * 2


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise ValueError(f"record of length {length} at byte {offset}")
        yield offset, length, kind
        offset += length
        if kind == ENDLIB:
            return
    raise ValueError("no ENDLIB record")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source, "rb") as stream:
        data = bytearray(stream.read())

    # The merge writes the time of writing into every library and cell
    # header, so two merges of one DEF differ in these fields alone.
    dated = 0
    try:
        for offset, length, kind in records(data):
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + len(FIXED_DATE):
                    raise ValueError(f"date record of length {length} at byte {offset}")
                data[offset + 4:offset + length] = FIXED_DATE
                dated += 1
    except ValueError as fault:
        print(f"handoff_gds: FAIL {args.source}: {fault}")
        return 1

    with open(args.target, "wb") as stream:
        stream.write(data)
    print(f"handoff_gds: {args.target}, {len(data)} bytes, {dated} dates fixed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
