#!/usr/bin/env python3
# ===========================================================================
# compare_masks.py : layer-by-layer XOR of two GDS files
# ===========================================================================

import argparse
import collections
import fnmatch
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def fail(message):
    print(f"FAIL masks: {message}")
    sys.exit(1)


def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"layer table {path} not read: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        fail(f"no layer of the form LAYER/DATATYPE in {path}")
    return names


def read_gds(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def shape_count(layout, index):
    return sum(layout.cell(cell).shapes(index).size() for cell in range(layout.cells()))


# Texts are not polygons, so the XOR leaves them out. They are compared
# as lists of string and place, flat.
def texts_of(layout, top, index):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = kdb.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layer-table", required=True)
    parser.add_argument("--allow", nargs="+", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", type=float, default=100.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    names = read_layer_table(args.layer_table)
    base, base_top = read_gds(args.base, args.top)
    changed, changed_top = read_gds(args.changed, args.top)
    if abs(base.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} and {changed.dbu} um")
    dbu = base.dbu

    base_layers = layers_of(base)
    changed_layers = layers_of(changed)
    pairs = sorted(set(base_layers) | set(changed_layers))
    if not pairs:
        fail("no layers in either file")
    for pair in pairs:
        base_layers.setdefault(pair, base.layer(*pair))
        changed_layers.setdefault(pair, changed.layer(*pair))

    base_shapes = sum(shape_count(base, index) for index in base_layers.values())
    changed_shapes = sum(shape_count(changed, index) for index in changed_layers.values())
    if base_shapes == 0 or changed_shapes == 0:
        fail(f"no shapes to compare ({base_shapes} in the base, {changed_shapes} in the change)")

    # XOR of every layer, one script a layer, in tiles over both outlines
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    results = {}
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", base, base_top.cell_index(), base_layers[pair])
        processor.input(f"b{number}", changed, changed_top.cell_index(), changed_layers[pair])
        results[pair] = kdb.Region()
        processor.output(f"x{number}", results[pair])
        processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile)")
    processor.execute("compare_masks")

    rows = []
    for pair in pairs:
        region = results[pair]
        base_texts = texts_of(base, base_top, base_layers[pair])
        changed_texts = texts_of(changed, changed_top, changed_layers[pair])
        texts = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
        if region.is_empty() and texts == 0:
            continue
        name = names.get(pair, "unnamed")
        allowed = any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase("%d/%d" % pair, pattern)
                      for pattern in args.allow)
        box = region.bbox() if not region.is_empty() else None
        rows.append((name, pair, region.area() * dbu * dbu, region.count(), texts, allowed, box))

    elapsed = time.time() - start
    base_box = base_top.dbbox()
    changed_box = changed_top.dbbox()
    lines = [
        f"masks: base {args.base}",
        f"masks: changed {args.changed}",
        f"masks: top cell {args.top}, {len(pairs)} layers, {base_shapes} and {changed_shapes} shapes "
        f"in the hierarchy",
        f"masks: outline {base_box} and {changed_box}",
        f"masks: flat XOR in tiles of {args.tile:g} um on {args.threads} threads, {elapsed:.0f} s",
        f"masks: allowed {' '.join(args.allow) if args.allow else '(none)'}",
        "",
        f"{'layer':<20} {'gds':>7} {'xor um2':>14} {'polygons':>9} {'texts':>6}  {'allowed':<7}  extent",
    ]
    for name, pair, area, count, texts, allowed, box in rows:
        where = "-" if box is None else f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) " \
                                        f"({box.right * dbu:.3f} {box.top * dbu:.3f})"
        lines.append(f"{name:<20} {'%d/%d' % pair:>7} {area:>14.3f} {count:>9} {texts:>6}  "
                     f"{'yes' if allowed else 'NO':<7}  {where}")
    if not rows:
        lines.append("no difference")
    lines.append("")

    faults = [f"{row[0]} ({'%d/%d' % row[1]})" for row in rows if not row[5]]
    if base_box != changed_box:
        faults.append("the outline")
    if faults:
        verdict = f"FAIL masks: differences outside the allowed layers: {', '.join(faults)}"
    elif rows:
        verdict = f"PASS masks: {len(rows)} layers differ, all of them allowed"
    else:
        verdict = f"PASS masks: no difference on {len(pairs)} layers"
    lines.append(verdict)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict.startswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
