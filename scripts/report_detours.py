# ===========================================================================
# report_detours.py : tables of late ends, detours and gap capacity
# ===========================================================================

import json
import re
import sys
from collections import defaultdict

# Run as "report_detours.py select DIR" inside report_detours.tcl, which
# has written paths.txt, shapes.txt and global.guide to DIR, and as
# "report_detours.py report DIR" once the detail pass has added
# detail_lengths.txt and detail.spef.

end_count      = 20
detour_ratio   = 3.0
detour_excess  = 1000.0
detour_listed  = 60
vertical       = ("Metal2", "Metal4")
horizontal     = ("Metal3", "Metal5")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ---------------------------------------------------------------------------
# Timing paths
# ---------------------------------------------------------------------------

number = r"-?\d+\.\d+"
output_line = re.compile(rf"^\s+(\d+)\s+({number})\s+({number})\s+({number})\s+({number}) [\^v] (\S+) \((\S+)\)$")
input_line  = re.compile(rf"^\s+({number})\s+({number})\s+({number}) [\^v] (\S+) \((\S+)\)$")
net_line    = re.compile(r"^\s+(\S+) \(net\)$")
slack_line  = re.compile(rf"^\s+({number})\s+slack \((MET|VIOLATED)\)$")


def read_paths(path_file):
    paths = []
    path = None
    with open(path_file) as source:
        for line in source:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                path = {"start": line.split()[1], "stages": [], "net": None}
                continue
            if path is None:
                continue
            if line.startswith("Endpoint:"):
                path["end"] = line.split()[1]
            elif line.startswith("Path Group:"):
                path["group"] = line.split()[2]
            elif match := output_line.match(line):
                fanout, cap, slew, delay, _, pin, master = match.groups()
                path["stages"].append({"driver": pin, "master": master, "fanout": int(fanout),
                                       "cap": float(cap), "slew": float(slew),
                                       "cell_delay": float(delay), "wire_delay": 0.0})
            elif match := net_line.match(line):
                if path["stages"]:
                    path["stages"][-1]["net"] = match.group(1)
            elif match := input_line.match(line):
                slew, delay, _, pin, master = match.groups()
                if path["stages"] and "net" in path["stages"][-1] and "load" not in path["stages"][-1]:
                    path["stages"][-1]["wire_delay"] = float(delay)
                    path["stages"][-1]["load"] = pin
                    path["stages"][-1]["load_slew"] = float(slew)
            elif match := slack_line.match(line):
                path["slack"] = float(match.group(1))
                paths.append(path)
                path = None
    if not paths:
        raise ReportError(f"{path_file}: no timing path read")
    for path in paths:
        if "end" not in path or not path["stages"]:
            raise ReportError(f"{path_file}: path from {path['start']} not read whole")
    return sorted(paths, key=lambda path: path["slack"])[:end_count]


# Nets that make a path late: the one with the largest wire delay and the
# one with the largest load, where they differ.
def late_nets(path):
    stages = [stage for stage in path["stages"] if "net" in stage]
    by_wire = max(stages, key=lambda stage: stage["wire_delay"])
    by_load = max(stages, key=lambda stage: stage["cap"])
    return [by_wire] if by_wire is by_load else [by_wire, by_load]


# ---------------------------------------------------------------------------
# Floorplan shapes
# ---------------------------------------------------------------------------

def read_shapes(shape_file):
    shapes = {"macros": [], "cells": [], "straps": [], "obstructions": [], "nets": {},
              "tracks": {}}
    with open(shape_file) as source:
        for line in source:
            fields = line.split()
            kind = fields[0]
            if kind == "dbu":
                shapes["dbu"] = float(fields[1])
            elif kind in ("die", "core"):
                shapes[kind] = [int(value) for value in fields[1:5]]
            elif kind == "tracks":
                shapes["tracks"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]))
            elif kind == "obstruction":
                shapes["obstructions"].append((fields[1], *[int(value) for value in fields[2:6]]))
            elif kind == "strap":
                shapes["straps"].append((fields[1], *[int(value) for value in fields[2:6]]))
            elif kind in ("macro", "cell"):
                shapes[kind + "s"].append((fields[1], fields[2], *[int(value) for value in fields[3:7]]))
            elif kind == "net":
                shapes["nets"][fields[1]] = (int(fields[2]), *[int(value) for value in fields[3:7]])
            else:
                raise ReportError(f"{shape_file}: unknown line {line.strip()}")
    for key in ("dbu", "die", "core"):
        if key not in shapes:
            raise ReportError(f"{shape_file}: no {key} line")
    if len(shapes["macros"]) != 14 or len(shapes["tracks"]) != 4:
        raise ReportError(f"{shape_file}: {len(shapes['macros'])} macros and "
                          f"{len(shapes['tracks'])} track grids")
    return shapes


def read_guides(guide_file):
    guides = defaultdict(list)
    name = None
    with open(guide_file) as source:
        for line in source:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                continue
            if line == ")":
                name = None
                continue
            fields = line.split()
            if name is None:
                if len(fields) != 1:
                    raise ReportError(f"{guide_file}: no net name before {line}")
                name = plain(fields[0])
                continue
            if len(fields) != 5:
                raise ReportError(f"{guide_file}: unread guide line {line}")
            guides[name].append((fields[4], *[int(value) for value in fields[:4]]))
    if not guides:
        raise ReportError(f"{guide_file}: no guides")
    return guides


# Bands, columns, gaps and channels from the macro boxes. The two macros
# of a column overlap in x, and the band's inner row is the macro of each
# column nearest the core's middle. A gap lies between the inner macros of
# two columns, or between a column and the die's edge, and its cut is the
# middle of the rows that bound it. A channel spans the overlap of its two
# macros.
def floorplan(shapes):
    dbu = shapes["dbu"]
    core = shapes["core"]
    die = shapes["die"]
    middle = (core[1] + core[3]) / 2
    regions = []
    for band in ("south", "north"):
        macros = [macro for macro in shapes["macros"] if not macro[1].startswith("RM_IHPSG13_2P")
                  and ((macro[3] + macro[5]) / 2 < middle) == (band == "south")]
        columns = []
        for macro in sorted(macros, key=lambda macro: macro[2]):
            for column in columns:
                if any(macro[2] < other[4] and other[2] < macro[4] for other in column):
                    column.append(macro)
                    break
            else:
                columns.append([macro])
        if len(macros) != 6 or any(len(column) != 2 for column in columns):
            raise ReportError(f"{band} band: {len(macros)} macros in {len(columns)} columns")
        inner = []
        for position, column in enumerate(columns):
            rows = sorted(column, key=lambda macro: abs((macro[3] + macro[5]) / 2 - middle))
            inner.append(rows[0])
            low, high = sorted(column, key=lambda macro: macro[3])
            regions.append({"kind": "channel", "band": band, "name": f"{band} channel {position}",
                            "x0": max(low[2], high[2]), "x1": min(low[4], high[4]),
                            "y0": low[5], "y1": high[3]})
        inner.sort(key=lambda macro: macro[2])
        edges = [None] + inner + [None]
        count = 0
        for left, right in zip(edges, edges[1:]):
            x0 = left[4] if left else die[0]
            x1 = right[2] if right else die[2]
            if x1 - x0 < dbu:
                continue
            rows = [macro for macro in (left, right) if macro]
            y0 = max(macro[3] for macro in rows)
            y1 = min(macro[5] for macro in rows)
            if y1 <= y0:
                y0, y1 = min(macro[3] for macro in rows), max(macro[5] for macro in rows)
            if left and right:
                count += 1
                name = f"{band} gap {count}"
            else:
                name = f"{band} {'west' if right else 'east'} edge"
            regions.append({"kind": "gap", "band": band, "name": name,
                            "x0": x0, "x1": x1, "y0": y0, "y1": y1})
    return regions


def track_positions(shapes, layer, low, high):
    _, first, pitch, count = shapes["tracks"][layer]
    start = max(0, -(-(low - first) // pitch))
    stop = min(count - 1, (high - first) // pitch)
    return [first + index * pitch for index in range(start, stop + 1)]


# Free tracks of a layer across a cut: vertical layers along the gap's
# width at its middle height, horizontal ones along its height at its
# middle. Straps and obstructions that cross the cut take their tracks.
def capacity(shapes, region, layer):
    along_x = layer in vertical
    if along_x:
        cut = (region["y0"] + region["y1"]) // 2
        low, high = region["x0"], region["x1"]
    else:
        cut = (region["x0"] + region["x1"]) // 2
        low, high = region["y0"], region["y1"]
    tracks = track_positions(shapes, layer, low, high)
    half = shapes["tracks"][layer][2] // 2
    taken = set()
    for shape in shapes["straps"] + shapes["obstructions"]:
        if shape[0] != layer:
            continue
        x0, y0, x1, y1 = shape[1:]
        if along_x:
            if not (y0 <= cut <= y1):
                continue
            span = (x0 - half, x1 + half)
        else:
            if not (x0 <= cut <= x1):
                continue
            span = (y0 - half, y1 + half)
        taken.update(track for track in tracks if span[0] < track < span[1])
    return len(tracks), len(taken)


def crosses(region, layer, box):
    x0, y0, x1, y1 = box
    if layer in vertical:
        cut = (region["y0"] + region["y1"]) // 2
        centre = (x0 + x1) // 2
        return y0 <= cut < y1 and region["x0"] <= centre < region["x1"] and y1 - y0 > x1 - x0
    cut = (region["x0"] + region["x1"]) // 2
    centre = (y0 + y1) // 2
    return x0 <= cut < x1 and region["y0"] <= centre < region["y1"] and x1 - x0 > y1 - y0


def demand(guides, region, layer):
    return {name for name, boxes in guides.items()
            if any(box[0] == layer and crosses(region, layer, box[1:]) for box in boxes)}


def guide_length(boxes, dbu):
    total = 0.0
    for layer, x0, y0, x1, y1 in boxes:
        span = max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)
        total += span / dbu
    return total


def regions_passed(regions, boxes):
    passed = []
    for region in regions:
        if region["kind"] != "gap":
            continue
        if any(layer in vertical and crosses(region, layer, box) for layer, *box in boxes):
            passed.append(region["name"])
    return passed


# ---------------------------------------------------------------------------
# Selection
# ---------------------------------------------------------------------------

def select(folder):
    paths = read_paths(f"{folder}/paths.txt")
    shapes = read_shapes(f"{folder}/shapes.txt")
    guides = read_guides(f"{folder}/global.guide")
    dbu = shapes["dbu"]
    regions = floorplan(shapes)

    detours = []
    for name, (pins, x0, y0, x1, y1) in shapes["nets"].items():
        if name not in guides:
            continue
        span = (x1 - x0 + y1 - y0) / dbu
        length = guide_length(guides[name], dbu)
        if length > detour_ratio * span and length - span > detour_excess:
            detours.append((length - span, name, span, length))
    detours.sort(reverse=True)

    chosen = []
    for path in paths:
        for stage in late_nets(path):
            chosen.append(plain(stage["net"]))
    chosen += [name for _, name, _, _ in detours[:detour_listed]]
    chosen = list(dict.fromkeys(chosen))
    missing = [name for name in chosen if name not in guides]
    if missing:
        raise ReportError(f"no global route for {len(missing)} nets, such as {missing[0]}")

    gap_rows = []
    for region in regions:
        row = dict(region)
        for layer in vertical + horizontal:
            tracks, taken = capacity(shapes, region, layer)
            row[layer] = {"tracks": tracks, "taken": taken,
                          "nets": len(demand(guides, region, layer))}
        gap_rows.append(row)

    with open(f"{folder}/nets.txt", "w") as out:
        out.write("\n".join(chosen) + "\n")
    with open(f"{folder}/select.json", "w") as out:
        json.dump({"dbu": dbu, "detours": detours, "regions": gap_rows,
                   "passed": {name: regions_passed(regions, guides[name]) for name in chosen}},
                  out, indent=1)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

length_line = re.compile(r"Net (\S+) (global|detailed) route wire length: ([0-9.]+)um")
layer_line  = re.compile(r"^\s+Layer (\S+): ([0-9.]+)um")


def read_lengths(length_file):
    lengths = {}
    name = None
    with open(length_file) as source:
        for line in source:
            if match := length_line.search(line):
                name = plain(match.group(1))
                lengths[name] = {"total": float(match.group(3)), "layers": {}}
            elif match := layer_line.match(line):
                if name is None:
                    raise ReportError(f"{length_file}: layer line before a net")
                lengths[name]["layers"][match.group(1)] = float(match.group(2))
    if not lengths:
        raise ReportError(f"{length_file}: no wire length read")
    return lengths


# Total resistance (ohm) and capacitance (pF) of the named nets in a SPEF
def read_spef(spef_file, names):
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    name_map = {}
    wanted = set(names)
    found = {}
    current = None
    section = None
    with open(spef_file) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                name_map[key] = plain(name)
            elif line.startswith("*D_NET"):
                section = None
                key, total = line.split()[1:3]
                name = name_map.get(key, plain(key))
                current = name if name in wanted else None
                if current:
                    found[current] = {"cap": float(total) * units["C"], "res": 0.0}
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res":
                fields = line.split()
                if len(fields) == 4:
                    found[current]["res"] += float(fields[3]) * units["R"]
    missing = wanted - set(found)
    if missing:
        raise ReportError(f"{spef_file}: no parasitics of {len(missing)} nets, such as {sorted(missing)[0]}")
    return found


def layers_text(layers):
    return ", ".join(f"{layer[-1]}:{length:.0f}" for layer, length in sorted(layers.items()) if length >= 1.0)


# A layout taken to global route alone is reported with "global", which
# leaves out the columns of the detailed route.
def report(folder, with_detail=True):
    paths = read_paths(f"{folder}/paths.txt")
    with open(f"{folder}/select.json") as source:
        selected = json.load(source)
    with open(f"{folder}/nets.txt") as source:
        names = [line.strip() for line in source if line.strip()]
    global_lengths = read_lengths(f"{folder}/global_lengths.txt")
    global_rc = read_spef(f"{folder}/global_slow.spef", names)
    tables = [(global_lengths, "global")]
    if with_detail:
        detail_lengths = read_lengths(f"{folder}/detail_lengths.txt")
        detail_rc = read_spef(f"{folder}/detail.spef", names)
        tables.append((detail_lengths, "detailed"))
    else:
        unrouted = {"total": float("nan"), "layers": {}}
        detail_lengths = {name: unrouted for name in names}
        detail_rc = {name: {"res": float("nan"), "cap": float("nan")} for name in names}
    for table, kind in tables:
        missing = [name for name in names if name not in table]
        if missing:
            raise ReportError(f"no {kind} length of {len(missing)} nets, such as {missing[0]}")

    out = [open(f"{folder}/summary.txt").read().strip(), ""]
    out.append("late ends (slow corner, func)")
    out.append(f"{'rank':>4} {'slack':>7}  {'end':<58} {'net':<28} {'fo':>3} {'cap_pF':>7} "
               f"{'wire_ns':>7} {'gr_um':>7} {'dr_um':>7} {'gr_layers (um)':<28} {'dr_layers (um)':<28} passes")
    for rank, path in enumerate(paths, 1):
        for stage in late_nets(path):
            name = plain(stage["net"])
            passed = selected["passed"].get(name, [])
            out.append(f"{rank:>4} {path['slack']:>7.3f}  {plain(path['end']):<58} {name:<28} "
                       f"{stage['fanout']:>3} {stage['cap']:>7.3f} {stage['wire_delay']:>7.3f} "
                       f"{global_lengths[name]['total']:>7.0f} {detail_lengths[name]['total']:>7.0f} "
                       f"{layers_text(global_lengths[name]['layers']):<28} "
                       f"{layers_text(detail_lengths[name]['layers']):<28} {'; '.join(passed) or '-'}")

    out.append("")
    out.append("gap and channel cuts: tracks, tracks under straps or blockages, nets of the global route")
    out.append(f"{'region':<18} {'x0':>8} {'x1':>8} {'y0':>8} {'y1':>8}  " +
               "  ".join(f"{layer:>18}" for layer in vertical + horizontal))
    dbu = selected["dbu"]
    for row in selected["regions"]:
        cells = []
        for layer in vertical + horizontal:
            figures = row[layer]
            free = figures["tracks"] - figures["taken"]
            cells.append(f"{figures['tracks']:>5} {figures['taken']:>4} {free:>4}:{figures['nets']:>4}")
        out.append(f"{row['name']:<18} {row['x0'] / dbu:>8.2f} {row['x1'] / dbu:>8.2f} "
                   f"{row['y0'] / dbu:>8.2f} {row['y1'] / dbu:>8.2f}  " + "  ".join(cells))

    out.append("")
    out.append("parasitics: global-route estimate against extraction of the detailed route (slow corner)")
    out.append(f"{'net':<28} {'gr_ohm':>8} {'dr_ohm':>8} {'gr_pF':>7} {'dr_pF':>7} {'gr_um':>7} {'dr_um':>7}")
    for name in names:
        out.append(f"{name:<28} {global_rc[name]['res']:>8.0f} {detail_rc[name]['res']:>8.0f} "
                   f"{global_rc[name]['cap']:>7.3f} {detail_rc[name]['cap']:>7.3f} "
                   f"{global_lengths[name]['total']:>7.0f} {detail_lengths[name]['total']:>7.0f}")

    out.append("")
    out.append(f"detours: {len(selected['detours'])} nets over {detour_ratio:.0f} times their span "
               f"and {detour_excess:.0f} um longer")
    for excess, name, span, length in selected["detours"][:detour_listed]:
        passed = selected["passed"].get(name, [])
        out.append(f"{name:<40} span {span:>7.0f} um  guides {length:>7.0f} um  {'; '.join(passed) or '-'}")

    text = "\n".join(out) + "\n"
    with open(f"{folder}/report.txt", "w") as target:
        target.write(text)
    print(text)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("select", "report", "global"):
        print("usage: report_detours.py select|report|global DIR", file=sys.stderr)
        return 2
    try:
        if sys.argv[1] == "select":
            select(sys.argv[2])
        else:
            report(sys.argv[2], with_detail=sys.argv[1] == "report")
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"report_detours: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
