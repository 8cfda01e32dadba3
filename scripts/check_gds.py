# ===========================================================================
# check_gds.py : hand-off GDS against the abstract and the DEF
# ===========================================================================

# Run as: klayout -zz -r scripts/check_gds.py -rd gds=GDS -rd lef=LEF -rd def=DEF

import re
import sys

import pya

TOP = "pfl_linker"

# metal, pin datatype and label datatype of the kit's layer map
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
CHIP_LAYER = ("TopMetal2", 134)
BOUNDARY = (189, 4)

faults = []


def fault(message):
    faults.append(message)
    if len(faults) <= 30:
        print(f"check_gds: fault: {message}")


def finish():
    if faults:
        print(f"FAIL gds: {len(faults)} faults in {gds}")
        sys.exit(1)
    print(f"PASS gds: {gds} matches the abstract and the DEF outline")
    sys.exit(0)


# ---------------------------------------------------------------------------
# Abstract and DEF
# ---------------------------------------------------------------------------

def read_lef_pins(path):
    pins = {}
    size = None
    name = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = []
            elif words[0] == "END" and name is not None and len(words) > 1 and words[1] == name:
                name = None
            elif name is not None and words[0] == "LAYER":
                layer = words[1]
            elif name is not None and words[0] == "RECT":
                pins[name].append((layer, *map(float, words[1:5])))
    return size, pins


def read_die(path):
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    return None


size, lef_pins = read_lef_pins(lef)
die = read_die(def_file)
if size is None or not lef_pins:
    print(f"FAIL gds: no SIZE or no pins in {lef}")
    sys.exit(1)
if die is None:
    print(f"FAIL gds: no DIEAREA in {def_file}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

layout = pya.Layout()
layout.read(gds)
dbu = layout.dbu

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != TOP:
    fault(f"top cells {[cell.name for cell in tops]}, not {TOP} alone")
    finish()
top = tops[0]


def um(value):
    return round(value * dbu, 3)


def box_of(rect):
    return pya.Box(round(rect[1] / dbu), round(rect[2] / dbu), round(rect[3] / dbu), round(rect[4] / dbu))


# outline
boundary = layout.find_layer(*BOUNDARY)
if boundary is None or top.shapes(boundary).is_empty():
    fault("no outline on prBoundary (189/4)")
else:
    outline = pya.Region(top.shapes(boundary)).bbox()
    found = [um(outline.left), um(outline.bottom), um(outline.right), um(outline.top)]
    if found != [round(value, 3) for value in die]:
        fault(f"outline {found}, the DEF's die is {die}")
    if [found[2] - found[0], found[3] - found[1]] != [round(size[0], 3), round(size[1], 3)]:
        fault(f"outline {found[2] - found[0]} x {found[3] - found[1]} um, the abstract's SIZE is {size}")
    extent = top.bbox()
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        fault(f"layout extent {extent} reaches outside the outline")

# nothing on the chip's layer, in any cell
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == CHIP_LAYER[1] and not top.begin_shapes_rec(index).at_end():
        fault(f"shapes on {CHIP_LAYER[0]} ({info.layer}/{info.datatype}), which belongs to the chip")

# ---------------------------------------------------------------------------
# Pins and labels
# ---------------------------------------------------------------------------

pin_regions = {}
labels = {}
for metal, number in METALS.items():
    index = layout.find_layer(number, PIN_DATATYPE)
    pin_regions[metal] = pya.Region(top.shapes(index)) if index is not None else pya.Region()
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))

label_count = sum(len(places) for places in labels.values())
covered = 0
for name, rects in sorted(lef_pins.items()):
    labelled = False
    for rect in rects:
        layer = rect[0]
        if layer not in METALS:
            fault(f"pin {name} on {layer}, which has no pin layer here")
            continue
        box = box_of(rect)
        if not (pya.Region(box) - pin_regions[layer]).is_empty():
            fault(f"pin {name}: {layer} shape {rect[1:]} has no pin shape under it")
        else:
            covered += 1
        for metal, position in labels.get(name, []):
            if metal == layer and box.contains(position):
                labelled = True
    if not labelled:
        fault(f"pin {name} has no label on its own shapes")
for name in sorted(set(labels) - set(lef_pins))[:10]:
    fault(f"label {name} names no pin of the abstract")

print(f"check_gds: top {TOP}, {layout.cells()} cells, outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
print(f"check_gds: {len(lef_pins)} pins of the abstract, {covered} pin shapes covered, {label_count} labels")
finish()
