# ===========================================================================
# picture_detours.py : macros and the global routes of detoured nets
# ===========================================================================

import json
import re
import pya

# Run as klayout -zz -r with -rd folder=DIR -rd png=FILE -rd title=TEXT, on
# the folder that report_detours.tcl and report_detours.py have filled.
folder = globals()["folder"]
png_file = globals()["png"]
title = globals().get("title", "detours")

width_px = 1400
net_count = 12

net_palette = [
    "#be0032", "#0067a5", "#f38400", "#008856", "#875692", "#882d17", "#e68fac",
    "#1f2a7a", "#8db600", "#00a3a3", "#654522", "#f3c300",
]
macro_fill = "#e8e8e8"
macro_frame = "#303030"
halo_frame = "#b0b0b0"
text_colour = "#000000"
halo_um = 40.0

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

die = None
dbu = None
macros = []
with open(folder + "/shapes.txt") as source:
    for line in source:
        fields = line.split()
        if fields[0] == "dbu":
            dbu = 1.0 / float(fields[1])
        elif fields[0] == "die":
            die = pya.Box(*[int(value) for value in fields[1:5]])
        elif fields[0] == "macro":
            macros.append((fields[1], pya.Box(*[int(value) for value in fields[3:7]])))
if die is None or dbu is None or len(macros) != 14:
    raise RuntimeError("picture_detours: %s/shapes.txt holds no die or not 14 macros" % folder)

with open(folder + "/select.json") as source:
    detours = json.load(source)["detours"]
chosen = [entry[1] for entry in detours[:net_count]]
if not chosen:
    raise RuntimeError("picture_detours: no detoured net in %s/select.json" % folder)

# Only the segments of a guide are drawn, not the gcells at its pins and
# vias, so that each net reads as a line.
segments = {name: [] for name in chosen}
name = None
with open(folder + "/global.guide") as source:
    for line in source:
        fields = line.split()
        if not fields or fields[0] == "(":
            continue
        if fields[0] == ")":
            name = None
        elif name is None:
            name = fields[0].replace("\\", "")
        elif name in segments:
            x0, y0, x1, y1 = [int(value) for value in fields[:4]]
            if max(x1 - x0, y1 - y0) > 1.5 * min(x1 - x0, y1 - y0):
                segments[name].append(pya.Box(x0, y0, x1, y1))
missing = [name for name in chosen if not segments[name]]
if missing:
    raise RuntimeError("picture_detours: no guides for %s" % ", ".join(missing))

# ---------------------------------------------------------------------------
# View
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = dbu
top = layout.create_cell("picture")
view.cellview(index).cell = top


def add_layer(fill, frame, hollow=False):
    number = layout.layers() + 1
    layer = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (number, index + 1)
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    return layer


um = lambda value: int(round(value / dbu))

generator = pya.TextGenerator.default_generator()
text_height = um(24.0)
text_scale = float(text_height) / generator.text("X", dbu, 1.0).bbox().height()


def text(string, x, y, centre=False):
    shapes = generator.text(string, dbu, text_scale)
    box = shapes.bbox()
    if centre:
        shapes.move(x - box.center().x, y - box.center().y)
    else:
        shapes.move(x - box.left, y - box.bottom)
    return shapes


macro_patterns = [
    (r"u_track_store\.g_parity\[(\d+)\]\.g_half\[(\d+)\]", "track store {0}/{1}"),
    (r"u_cluster_store\.g_parity\[(\d+)\]\.g_bank\[(\d+)\]", "cluster store {0}/{1}"),
    (r"g_bank\[(\d+)\]\.u_acc_bank", "accumulator {0}"),
]


def short_name(name):
    for pattern, label in macro_patterns:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name.split(".")[0]

# ---------------------------------------------------------------------------
# Die, macros, halos and routes
# ---------------------------------------------------------------------------

outline = add_layer("#ffffff", "#808080", hollow=True)
top.shapes(outline).insert(die)

halo_layer = add_layer("#ffffff", halo_frame, hollow=True)
macro_layer = add_layer(macro_fill, macro_frame)
text_layer = add_layer(text_colour, text_colour)
for name, box in macros:
    top.shapes(halo_layer).insert(box.enlarged(um(halo_um), um(halo_um)) & die)
    top.shapes(macro_layer).insert(box)
    top.shapes(text_layer).insert(text(short_name(name), box.center().x, box.center().y, True))

net_layers = []
for position, name in enumerate(chosen):
    colour = net_palette[position % len(net_palette)]
    layer = add_layer(colour, colour)
    for box in segments[name]:
        top.shapes(layer).insert(box)
    net_layers.append((name, layer))

# ---------------------------------------------------------------------------
# Legend and picture
# ---------------------------------------------------------------------------

legend_left = die.right + um(80.0)
row = um(50.0)
y = die.top - row
top.shapes(text_layer).insert(text(title, legend_left, y + um(6.0)))
y -= row
for (name, layer), entry in zip(net_layers, detours):
    top.shapes(layer).insert(pya.Box(legend_left, y, legend_left + um(40.0), y + um(40.0)))
    label = "%s %.0f UM, SPAN %.0f" % (name, entry[3], entry[2])
    top.shapes(text_layer).insert(text(label, legend_left + um(60.0), y + um(6.0)))
    y -= row
top.shapes(macro_layer).insert(pya.Box(legend_left, y, legend_left + um(40.0), y + um(40.0)))
top.shapes(text_layer).insert(text("SRAM, HALO 40 UM", legend_left + um(60.0), y + um(6.0)))

margin = um(30.0)
frame = pya.Box(die.left - margin, die.bottom - margin, legend_left + um(900.0), die.top + margin)
height_px = int(round(width_px * frame.height() / frame.width()))
view.max_hier()
view.save_image_with_options(png_file, width_px, height_px, 0, 0, 0, frame.to_dtype(dbu), False)
print("picture_detours: %s, %d nets, %d macros" % (png_file, len(chosen), len(macros)))
