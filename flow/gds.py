# ===========================================================================
# gds.py : merge of the final DEF with cell and SRAM layouts
# ===========================================================================

import os
import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Reader set-up
# ---------------------------------------------------------------------------

# The LEF files are named here with their full paths, because the .lyt
# looks for them beside the DEF, and a missing one only drops the vias with
# a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.map_file = os.path.join(os.path.dirname(tech), lefdef.map_file)

# The cells and macros come from their own layouts, not from LEF views.
cell_layouts = []
for path in layouts.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

# ---------------------------------------------------------------------------
# Merge
# ---------------------------------------------------------------------------

design = pya.Layout()
design.read(layout_def, options)

tops = design.top_cells()
if len(tops) != 1 or tops[0].name != top:
    fail(f"top cells {[cell.name for cell in tops]}, expected {top}")
top_cell = tops[0]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def first_shape(layer, datatype):
    index = design.find_layer(layer, datatype)
    return index is not None and not top_cell.begin_shapes_rec(index).at_end()


# Every placed master must have drawn content, not just a LEF outline.
empty = []
for instance in top_cell.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(set(empty))} masters without layout, such as {sorted(set(empty))[:5]}")

# Signal and grid vias, Via1 to TopVia1
vias = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0),
        "TopVia1": (125, 0)}
for name, (layer, datatype) in vias.items():
    if not first_shape(layer, datatype):
        fail(f"no {name} shapes in {top}")

# Block pins: shapes on a metal's pin datatype with labels beside them
pin_layers = [(8, 2), (10, 2), (30, 2), (50, 2), (67, 2), (126, 2)]
label_layers = [(8, 25), (10, 25), (30, 25), (50, 25), (67, 25), (126, 25)]
pins = 0
for layer, datatype in pin_layers:
    index = design.find_layer(layer, datatype)
    if index is not None:
        pins += sum(1 for _ in top_cell.shapes(index).each())
labels = 0
for layer, datatype in label_layers:
    index = design.find_layer(layer, datatype)
    if index is not None:
        labels += sum(1 for shape in top_cell.shapes(index).each() if shape.is_text())
if pins == 0 or labels == 0:
    fail(f"{pins} pin shapes and {labels} pin labels in {top}")

# Outline on prBoundary, the DEF's die area
outline = design.find_layer(189, 4)
if outline is None or top_cell.shapes(outline).is_empty():
    fail("no die outline on prBoundary (189/4)")
box = pya.Region(top_cell.shapes(outline)).bbox()
if not box.contains(top_cell.bbox().p1) or not box.contains(top_cell.bbox().p2):
    fail(f"layout extent {top_cell.bbox()} reaches outside the outline {box}")

design.write(gds)
print(f"gds: {gds}: top {top}, {design.cells()} cells, {pins} pin shapes, {labels} labels, "
      f"outline {box.width() * design.dbu:.3f} x {box.height() * design.dbu:.3f} um")
