#!/usr/bin/env python3
# ===========================================================================
# eco1_wires.py : rerouted nets and wire by layer of ECO 1
# ===========================================================================
#
# usage: eco1_wires.py BASE_DEF ECO_DEF REPORT [BOXES]
# BOXES, when given, is a picture box list to which the wires of the new
# nets are appended.

import collections
import re
import sys

base_def, eco_def, report_file = sys.argv[1:4]
boxes_file = sys.argv[4] if len(sys.argv) > 4 else None

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_nets(path):
    """Routing text and segments of every regular net, by name."""
    nets = {}
    dbu = None
    with open(path) as source:
        inside = False
        name = None
        lines = []
        for line in source:
            if dbu is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = int(match.group(1))
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                lines = []
            lines.append(stripped)
            if stripped.endswith(";") and name is not None:
                nets[name] = " ".join(lines)
                name = None
    if dbu is None:
        sys.exit(f"eco1_wires: no units in {path}")
    return nets, dbu


def segments(text):
    """Wire segments (layer, x0, y0, x1, y1) of one net's routing."""
    result = []
    # patches (RECT with offsets) are not wire
    text = re.sub(r"RECT\s*\([^)]*\)", " ", text)
    for part in re.split(r"\+ ROUTED|NEW", text)[1:]:
        fields = part.split("+")[0].replace("(", " ( ").replace(")", " ) ").split()
        if not fields:
            continue
        layer = fields[0]
        points = []
        index = 1
        while index < len(fields):
            if fields[index] == "(":
                x, y = fields[index + 1], fields[index + 2]
                previous = points[-1] if points else (None, None)
                points.append((int(previous[0]) if x == "*" else int(x),
                               int(previous[1]) if y == "*" else int(y)))
                index += 4
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            result.append((layer, start[0], start[1], end[0], end[1]))
    return result


base_nets, dbu = read_nets(base_def)
eco_nets, eco_dbu = read_nets(eco_def)
if not base_nets or not eco_nets:
    sys.exit("eco1_wires: a DEF holds no nets")

new = sorted(set(eco_nets) - set(base_nets))
gone = sorted(set(base_nets) - set(eco_nets))
changed = sorted(name for name in set(base_nets) & set(eco_nets)
                 if base_nets[name].split("+ ROUTED")[-1] != eco_nets[name].split("+ ROUTED")[-1])


def wire_by_layer(nets, names):
    lengths = collections.Counter()
    for name in names:
        for layer, x0, y0, x1, y1 in segments(nets.get(name, "")):
            lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
    return lengths


before = wire_by_layer(base_nets, changed)
after = wire_by_layer(eco_nets, changed + new)
with open(report_file, "w") as out:
    out.write(f"# eco1 wires: {base_def} against {eco_def}, written by scripts/eco1_wires.py\n")
    out.write(f"nets in the ECO layout   {len(eco_nets)}\n")
    out.write(f"nets new                 {len(new)}\n")
    out.write(f"nets removed             {len(gone)}\n")
    out.write(f"nets rerouted            {len(changed)}\n\n")
    out.write(f"{'layer':<10} {'before um':>12} {'after um':>12} {'change um':>12}\n")
    for layer in LAYERS:
        out.write(f"{layer:<10} {before[layer]:12.1f} {after[layer]:12.1f} {after[layer] - before[layer]:12.1f}\n")
    out.write(f"{'total':<10} {sum(before.values()):12.1f} {sum(after.values()):12.1f} "
              f"{sum(after.values()) - sum(before.values()):12.1f}\n")
print(open(report_file).read())

if boxes_file:
    margin = int(3.0 * dbu)
    with open(boxes_file, "a") as out:
        for name in new:
            for layer, x0, y0, x1, y1 in segments(eco_nets[name]):
                out.write(f"cell eco1_nets wire {min(x0, x1) - margin} {min(y0, y1) - margin} "
                          f"{max(x0, x1) + margin} {max(y0, y1) + margin}\n")
