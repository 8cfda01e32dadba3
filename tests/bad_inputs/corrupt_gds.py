#!/usr/bin/env python3
# ===========================================================================
# corrupt_gds.py : GDS with a label removed, a shape added or a cell moved
# ===========================================================================

import argparse
import struct
import sys

ENDLIB = 0x0400
BGNSTR = 0x0502
STRNAME = 0x0606
ENDSTR = 0x0700
UNITS = 0x0305
TEXT = 0x0C00
LAYER = 0x0D02
TEXTTYPE = 0x1602
STRING = 0x1906
ENDEL = 0x1100
SREF = 0x0A00
SNAME = 0x1206
XY = 0x1003

# metal label layers of the kit's layer map
LABEL_LAYERS = {8, 10, 30, 50, 67, 126}
LABEL_DATATYPE = 25


def records(data):
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            raise SystemExit(f"corrupt_gds: record of length {length} at byte {offset}")
        yield offset, length, kind
        offset += length
        if kind == ENDLIB:
            return
    raise SystemExit("corrupt_gds: no ENDLIB record")


def real8(raw):
    sign = -1 if raw[0] & 0x80 else 1
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def box(layer, datatype, x0, y0, x1, y1):
    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]
    return (record(0x0800) + record(LAYER, struct.pack(">h", layer))
            + record(0x0E02, struct.pack(">h", datatype))
            + record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in points))
            + record(ENDEL))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", default="pfl_linker")
    parser.add_argument("--drop-label", metavar="PIN")
    parser.add_argument("--add-box", metavar="LAYER/DATATYPE")
    parser.add_argument("--move-ref", metavar="CELL")
    parser.add_argument("--dx", type=float, default=1.0)
    args = parser.parse_args()

    with open(args.source, "rb") as stream:
        data = stream.read()

    # Walk the records, keeping the top cell's labels and its end.
    cuts = []
    end_of_top = None
    units = None
    in_top = False
    element = None
    reference = None
    moved = None
    for offset, length, kind in records(data):
        payload = data[offset + 4:offset + length]
        if kind == UNITS:
            units = real8(payload[8:16])
        elif kind == BGNSTR:
            in_top = False
        elif kind == STRNAME:
            in_top = payload.rstrip(b"\0").decode() == args.top
        elif kind == ENDSTR and in_top:
            end_of_top = offset
        elif in_top and kind == TEXT:
            element = {"start": offset}
        elif in_top and kind == SREF:
            reference = {}
        elif reference is not None and kind == SNAME:
            reference["cell"] = payload.rstrip(b"\0").decode()
        elif reference is not None and kind == XY:
            reference["xy"] = offset
        elif reference is not None and kind == ENDEL:
            if moved is None and reference.get("cell") == args.move_ref:
                moved = reference["xy"]
            reference = None
        elif element is not None and kind == LAYER:
            element["layer"] = struct.unpack(">h", payload)[0]
        elif element is not None and kind == TEXTTYPE:
            element["type"] = struct.unpack(">h", payload)[0]
        elif element is not None and kind == STRING:
            element["name"] = payload.rstrip(b"\0").decode()
        elif element is not None and kind == ENDEL:
            if (element.get("name") == args.drop_label and element.get("layer") in LABEL_LAYERS
                    and element.get("type") == LABEL_DATATYPE):
                cuts.append((element["start"], offset + length))
            element = None
    if end_of_top is None or units is None:
        sys.exit(f"corrupt_gds: no cell {args.top} or no UNITS in {args.source}")

    if args.drop_label:
        if not cuts:
            sys.exit(f"corrupt_gds: no label {args.drop_label} in {args.top}")
        pieces = []
        start = 0
        for low, high in cuts:
            pieces.append(data[start:low])
            start = high
        pieces.append(data[start:])
        result = b"".join(pieces)
        change = f"label {args.drop_label} removed, text elements: {len(cuts)}"
    elif args.add_box:
        layer, datatype = map(int, args.add_box.split("/"))
        # a 10 um square 1 mm from the lower left corner, inside the outline
        step = round(1e-6 / units)
        shape = box(layer, datatype, 1000 * step, 1000 * step, 1010 * step, 1010 * step)
        result = data[:end_of_top] + shape + data[end_of_top:]
        change = f"a 10 x 10 um box added on {layer}/{datatype}"
    elif args.move_ref:
        if moved is None:
            sys.exit(f"corrupt_gds: no instance of {args.move_ref} in {args.top}")
        x, y = struct.unpack_from(">ii", data, moved + 4)
        shift = round(args.dx * 1e-6 / units)
        result = data[:moved + 4] + struct.pack(">ii", x + shift, y) + data[moved + 12:]
        change = f"the first instance of {args.move_ref}, at ({x} {y}), moved {args.dx:g} um east"
    else:
        sys.exit("corrupt_gds: give --drop-label, --add-box or --move-ref")

    with open(args.target, "wb") as out:
        out.write(result)
    print(f"corrupt_gds: {args.top}: {change}")


if __name__ == "__main__":
    main()
