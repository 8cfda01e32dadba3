#!/usr/bin/env python3
# ===========================================================================
# check_pins.py : pins of a LEF abstract against a released one
# ===========================================================================

import argparse
import re
import sys
from collections import Counter

# Statements of a PIN that say nothing of its place, and are not compared
PIN_IGNORED = re.compile(r"^(ANTENNA\w*|TAPERRULE|NETEXPR|SUPPLYSENSITIVITY|GROUNDSENSITIVITY|PROPERTY)$")
MACRO_IGNORED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "DENSITY"}


class LefError(Exception):
    pass


BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE", "LAYER", "VIA",
          "VIARULE", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


def statements(path):
    """Yields (line number, words) for each statement or block line."""
    with open(path) as text:
        pending = []
        start = 0
        for number, line in enumerate(text, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if not pending and ";" not in words and words[0] in BLOCKS:
                yield number, words
                continue
            for word in words:
                if not pending:
                    start = number
                if word == ";":
                    yield start, pending
                    pending = []
                else:
                    pending.append(word)
        if pending:
            raise LefError(f"{path}: statement from line {start} has no end")


def to_dbu(value, units, path, number):
    try:
        return round(float(value) * units)
    except ValueError:
        raise LefError(f"{path}:{number}: not a number: {value}") from None


def read_lef(path, macro_name):
    """Size and pins of one macro: {name: {direction, use, shape, shapes}}."""
    units = 1000
    macro = None
    size = {}
    pins = {}
    pin = None
    layer = None
    in_port = False
    skip_depth = None
    for number, words in statements(path):
        keyword = words[0]
        if skip_depth is not None:
            if keyword == "END" and len(words) == 1 and skip_depth == "OBS":
                skip_depth = None
            elif keyword == "END" and len(words) == 2 and words[1] == skip_depth:
                skip_depth = None
            continue
        if macro is None:
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(float(words[2]))
            elif keyword == "MACRO":
                if words[1] == macro_name:
                    macro = words[1]
                else:
                    skip_depth = words[1]
            continue
        if pin is None:
            if keyword in ("SIZE", "ORIGIN"):
                size[keyword] = tuple(to_dbu(word, units, path, number) for word in words[1:] if word != "BY")
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = {"direction": None, "use": None, "shape": None, "shapes": Counter()}
            elif keyword == "OBS":
                skip_depth = "OBS"
            elif keyword == "END" and words[1:] == [macro]:
                return size, pins
            elif keyword not in MACRO_IGNORED:
                raise LefError(f"{path}:{number}: unread statement in macro {macro}: {' '.join(words)}")
            continue
        entry = pins[pin]
        if in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                if "MASK" in words:
                    values = values[1:]
                if len(values) != 4 or layer is None:
                    raise LefError(f"{path}:{number}: unread RECT in pin {pin}: {' '.join(words)}")
                x0, y0, x1, y1 = (to_dbu(value, units, path, number) for value in values)
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                entry["shapes"][(layer, "RECT") + box] += 1
            elif keyword == "POLYGON" and layer is not None:
                points = tuple(to_dbu(value, units, path, number) for value in words[1:])
                entry["shapes"][(layer, "POLYGON") + points] += 1
            elif keyword == "END" and len(words) == 1:
                in_port = False
                layer = None
            else:
                raise LefError(f"{path}:{number}: unread statement in a port of {pin}: {' '.join(words)}")
            continue
        if keyword == "DIRECTION":
            entry["direction"] = " ".join(words[1:])
        elif keyword == "USE":
            entry["use"] = words[1]
        elif keyword == "SHAPE":
            entry["shape"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END" and words[1:] == [pin]:
            pin = None
        elif not PIN_IGNORED.match(keyword):
            raise LefError(f"{path}:{number}: unread statement in pin {pin}: {' '.join(words)}")
    if macro is None:
        raise LefError(f"{path}: no MACRO {macro_name}")
    raise LefError(f"{path}: MACRO {macro_name} has no END")


def microns(values):
    return "none" if values is None else " ".join(f"{value / 1000:g}" for value in values)


def shape_text(shape, units):
    layer, kind, *values = shape
    return f"{layer} {kind} " + " ".join(f"{value / units:g}" for value in values)


def compare(reference, candidate):
    ref_size, ref_pins = reference
    new_size, new_pins = candidate
    differences = []
    for field in ("SIZE", "ORIGIN"):
        if ref_size.get(field) != new_size.get(field):
            differences.append(f"macro {field} {microns(new_size.get(field))}, "
                               f"released {microns(ref_size.get(field))}")
    for name in sorted(set(ref_pins) - set(new_pins)):
        differences.append(f"pin {name}: missing")
    for name in sorted(set(new_pins) - set(ref_pins)):
        differences.append(f"pin {name}: not in the released abstract")
    for name in sorted(set(ref_pins) & set(new_pins)):
        old, new = ref_pins[name], new_pins[name]
        for field in ("direction", "use", "shape"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {new[field]}, released {old[field]}")
        for shape in sorted((new["shapes"] - old["shapes"]).elements()):
            differences.append(f"pin {name}: extra {shape_text(shape, 1000)}")
        for shape in sorted((old["shapes"] - new["shapes"]).elements()):
            differences.append(f"pin {name}: missing {shape_text(shape, 1000)}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("--reference", required=True, help="released abstract")
    parser.add_argument("--macro", default="pfl_linker")
    parser.add_argument("--show", type=int, default=40, help="differences printed at most")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        candidate = read_lef(args.lef, args.macro)
    except (OSError, LefError) as error:
        print(f"check_pins: FAIL {error}")
        return 2

    shapes = sum(sum(pin["shapes"].values()) for pin in candidate[1].values())
    if not reference[1]:
        print(f"check_pins: FAIL {args.reference} has no pins")
        return 2
    differences = compare(reference, candidate)
    if differences:
        for line in differences[:args.show]:
            print(f"check_pins: {line}")
        if len(differences) > args.show:
            print(f"check_pins: {len(differences) - args.show} more differences")
        print(f"check_pins: FAIL {len(differences)} differences from {args.reference}")
        return 1
    print(f"check_pins: PASS {len(candidate[1])} pins with {shapes} shapes equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
