#!/usr/bin/env python3
# ===========================================================================
# drc_markers.py : DRC markers by rule and by where they lie
# ===========================================================================

import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")


class Fault(Exception):
    pass


def macro_boxes(def_file, lef_files):
    """Placed macros of the DEF as (name, master, x0, y0, x1, y1) in um."""
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        raise Fault(f"no macro sizes in {' '.join(lef_files)}")

    units = None
    boxes = []
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0 = int(x) / units
                    y0 = int(y) / units
                    boxes.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if units is None or not boxes:
        raise Fault(f"{def_file}: no units or no placed macros")
    return boxes


def read_markers(report):
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise Fault(f"{report}: {error}")
    items = root.find("items")
    if items is None:
        raise Fault(f"{report}: no items section")
    markers = []
    for item in items:
        category = item.find("category")
        cell = item.find("cell")
        values = item.find("values")
        if category is None or cell is None or values is None:
            raise Fault(f"{report}: an item without category, cell or values")
        text = " ".join(value.text or "" for value in values)
        point = POINT.search(text)
        if point is None:
            raise Fault(f"{report}: no coordinate in '{text[:80]}'")
        markers.append((category.text.strip("'"), cell.text.split(":")[0],
                        float(point.group(1)), float(point.group(2))))
    return markers


def place_of(marker, top, boxes):
    rule, cell, x, y = marker
    if cell != top:
        return f"inside cell {cell}"
    for name, master, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"inside macro {master}"
    return "block wiring"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        reports = sorted(glob.glob(os.path.join(args.run_dir, "*.lyrdb")))
        if not reports:
            raise Fault(f"no marker database in {args.run_dir}")
        boxes = macro_boxes(args.def_file, args.lef)
        markers = []
        for report in reports:
            markers.extend(read_markers(report))
    except (Fault, OSError) as error:
        print(f"drc_markers: FAIL {error}")
        return 1

    counts = collections.Counter()
    for marker in markers:
        counts[(marker[0], place_of(marker, args.top, boxes))] += 1

    print(f"drc_markers: {len(reports)} marker databases, {len(markers)} markers, "
          f"{len(boxes)} macros placed")
    print(f"{'rule':<28} {'where':<44} {'markers':>8}")
    print("-" * 82)
    for (rule, place), count in sorted(counts.items()):
        print(f"{rule:<28} {place:<44} {count:>8}")

    own = sum(count for (rule, place), count in counts.items() if place == "block wiring")
    if own:
        print(f"drc_markers: FAIL {own} markers in the block's own wiring")
        return 1
    print("drc_markers: PASS no marker in the block's own wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
