# ===========================================================================
# picture_draw.py : layout picture from a list of boxes
# ===========================================================================

import re
import pya

# Run as klayout -zz -r with -rd boxes=FILE -rd png=FILE -rd legend=FILE.
# The list holds the die and the macros, and either the standard cells by
# unit (cell lines) or the gcells with their routing usage in percent
# (heat lines).
box_file    = boxes
png_file    = png
legend_file = legend

width_px = 900

# Kelly's colours of maximum contrast, less white, greys and near repeats,
# with a teal and a navy added
unit_palette = [
    "#f3c300", "#875692", "#f38400", "#a1caf1", "#be0032", "#008856", "#0067a5",
    "#e68fac", "#c2b280", "#882d17", "#8db600", "#00a3a3", "#f99379", "#1f2a7a",
    "#b3446c", "#654522", "#2b3d26",
]
unit_fixed = {"top": "#c8c8c8", "clock": "#000000", "spare": "#ff00ff",
              "collar": "#00e000", "u_mbist": "#ff2000"}

# usage in steps of 10 % along the turbo scale, then overflow
usage_palette = [
    "#30123b", "#4662d7", "#36aaf9", "#1ae4b6", "#72fe5e",
    "#c7ef34", "#fbb938", "#f56918", "#c92903", "#7a0403", "#ff00ff",
]
usage_block = 3

macro_fill  = "#f4f4f4"
macro_frame = "#303030"
text_colour = "#000000"

# ---------------------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------------------

die    = None
dbu    = None
macros = []
cells  = {}
heat   = []
with open(box_file) as source:
    for line in source:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            dbu = 1.0 / float(fields[1])
            die = pya.Box(*[int(value) for value in fields[2:6]])
        elif kind == "macro":
            macros.append((fields[1], pya.Box(*[int(value) for value in fields[2:6]])))
        elif kind == "cell":
            cells.setdefault(fields[1], []).append(pya.Box(*[int(value) for value in fields[3:7]]))
        elif kind == "heat":
            heat.append((float(fields[1]), pya.Box(*[int(value) for value in fields[2:6]])))
        else:
            raise RuntimeError("picture_draw: unknown line in %s: %s" % (box_file, line.strip()))

if die is None or not macros or bool(cells) == bool(heat):
    raise RuntimeError("picture_draw: %s holds no die, no macros, or neither or both of "
                       "cells and gcells" % box_file)

# ---------------------------------------------------------------------------
# Macro names
# ---------------------------------------------------------------------------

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
# View
# ---------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index  = view.create_layout(True)
layout = view.cellview(index).layout()
layout.dbu = dbu
top = layout.create_cell("picture")
view.cellview(index).cell = top

# Layers are drawn in the order they are made.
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

# The only font is upper case and is drawn as polygons.
generator   = pya.TextGenerator.default_generator()
text_height = um(28.0)
text_scale  = float(text_height) / generator.text("X", dbu, 1.0).bbox().height()

def text(string, x, y, centre=False):
    shapes = generator.text(string, dbu, text_scale)
    box = shapes.bbox()
    if centre:
        shapes.move(x - box.center().x, y - box.center().y)
    else:
        shapes.move(x - box.left, y - box.bottom)
    return shapes

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------

entries = []
if cells:
    title = "units"
    notes = []

    # Largest units first, so that the strongest colours cover the most area.
    units = sorted(cells, key=lambda unit: (unit in unit_fixed, -len(cells[unit]), unit))
    free  = iter(unit_palette * (1 + len(units) // len(unit_palette)))
    for unit in units:
        colour = unit_fixed.get(unit) or next(free)
        layer  = add_layer(colour, colour)
        for box in cells[unit]:
            top.shapes(layer).insert(box)
        entries.append((unit, colour, layer, len(cells[unit])))

# ---------------------------------------------------------------------------
# Routing usage
# ---------------------------------------------------------------------------

# Single gcells alternate between full and empty rows next to the reserved
# Metal5 tracks, so blocks of usage_block x usage_block gcells are averaged.
# Gcells under a macro read 100 %, having no tracks left, and are left out.
if heat:
    title = "routing usage"
    notes = ["mean of %d x %d gcells" % (usage_block, usage_block)]

    pitch_x = heat[0][1].width() * usage_block
    pitch_y = heat[0][1].height() * usage_block
    blocks  = {}
    for value, box in heat:
        if any(macro.contains(box.center()) for name, macro in macros):
            continue
        key = ((box.left - die.left) // pitch_x, (box.bottom - die.bottom) // pitch_y)
        total, count, area = blocks.get(key, (0.0, 0, None))
        blocks[key] = (total + value, count + 1, box if area is None else area + box)

    layers = []
    for step, colour in enumerate(usage_palette):
        layers.append(add_layer(colour, colour))
    counts = [0] * len(usage_palette)
    for total, count, area in blocks.values():
        mean = total / count
        step = len(usage_palette) - 1 if mean > 100.0 else min(int(mean // 10), 9)
        top.shapes(layers[step]).insert(area)
        counts[step] += 1
    for step, colour in enumerate(usage_palette):
        label = "over 100 %" if step == 10 else "%d - %d %%" % (10 * step, 10 * step + 10)
        entries.append((label, colour, layers[step], counts[step]))

# ---------------------------------------------------------------------------
# Die, macros and legend
# ---------------------------------------------------------------------------

outline = add_layer("#ffffff", "#808080", hollow=True)
top.shapes(outline).insert(die)

macro_layer = add_layer(macro_fill, macro_frame)
text_layer  = add_layer(text_colour, text_colour)
for name, box in macros:
    top.shapes(macro_layer).insert(box)
    top.shapes(text_layer).insert(text(short_name(name), box.center().x, box.center().y, True))

legend_left = die.right + um(80.0)
row = um(58.0)
y = die.top - row
top.shapes(text_layer).insert(text(title, legend_left, y + um(6.0)))
y -= row
swatches = [(label, layer) for label, colour, layer, count in entries] + [("SRAM", macro_layer)]
for label, layer in swatches:
    top.shapes(layer).insert(pya.Box(legend_left, y, legend_left + um(40.0), y + um(40.0)))
    top.shapes(text_layer).insert(text(label, legend_left + um(60.0), y + um(6.0)))
    y -= row
for note in notes:
    top.shapes(text_layer).insert(text(note, legend_left, y + um(6.0)))
    y -= row

with open(legend_file, "w") as out:
    out.write("# %s of %s: colour and %s\n"
              % (title, png_file, "standard cells" if cells else "blocks of gcells"))
    for label, colour, layer, count in entries:
        out.write("%-24s %s %7d\n" % (label, colour, count))

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

margin = um(30.0)
frame  = pya.Box(die.left - margin, die.bottom - margin, legend_left + um(560.0), die.top + margin)
height_px = int(round(width_px * frame.height() / frame.width()))
view.max_hier()
view.save_image_with_options(png_file, width_px, height_px, 0, 0, 0, frame.to_dtype(dbu), False)
print("picture_draw: %s, %d legend entries, %d macros" % (png_file, len(entries), len(macros)))
