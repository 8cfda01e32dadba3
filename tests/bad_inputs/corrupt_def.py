#!/usr/bin/env python3
# ===========================================================================
# corrupt_def.py : DEF with one wire, pin or instance moved
# ===========================================================================

import argparse
import re
import sys

WIRE = re.compile(r"^(\s*NEW )(\w+)( \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*)$")
TRACKS = re.compile(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER Metal5 ;")
DIEAREA = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
PLACEMENT = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;.*)$")

# reserved Metal5 tracks: 16 in every 64, counted from the first
GROUP_PERIOD = 64
GROUP_SIZE = 16


def wire(line):
    """(layer, x0, y0, x1, y1) of a plain two-point segment, else None."""
    match = WIRE.match(line)
    if not match:
        return None
    x0, y0 = int(match.group(4)), int(match.group(5))
    x1 = x0 if match.group(6) == "*" else int(match.group(6))
    y1 = y0 if match.group(7) == "*" else int(match.group(7))
    return match.group(2), x0, y0, x1, y1


def net_lines(lines):
    """Indices of the lines of the NETS section."""
    start = next((index for index, line in enumerate(lines) if line.startswith("NETS ")),
                 len(lines))
    end = next((index for index in range(start, len(lines))
                if lines[index].startswith("END NETS")), start)
    return range(start + 1, end)


def trunk_to_metal3(lines, net):
    """The first Metal4 run of at least 2 um in the net goes to Metal3."""
    start = re.compile(r"^\s*- " + re.escape(net) + r" ")
    inside = False
    for index in net_lines(lines):
        line = lines[index]
        if start.match(line):
            inside = True
        elif inside and re.match(r"^\s*- ", line):
            break
        elif inside:
            segment = wire(line)
            if not segment or segment[0] != "Metal4":
                continue
            layer, x0, y0, x1, y1 = segment
            if abs(x1 - x0) + abs(y1 - y0) >= 2000:
                lines[index] = line.replace("NEW Metal4 ", "NEW Metal3 ", 1)
                return f"net {net}: Metal4 run ({x0} {y0}) ({x1} {y1}) moved to Metal3"
    sys.exit(f"corrupt_def: no Metal4 run of 2 um or more in net {net}")


def onto_reserved(lines):
    """The first horizontal Metal5 run of the NETS section goes to the nearest reserved track."""
    tracks = None
    for line in lines:
        match = TRACKS.match(line)
        if match:
            tracks = tuple(map(int, match.groups()))
            break
    net = ""
    for index in net_lines(lines):
        line = lines[index]
        name = re.match(r"^\s*- (\S+) ", line)
        if name:
            net = name.group(1)
        segment = wire(line)
        if tracks is None or not segment or segment[0] != "Metal5" or segment[2] != segment[4]:
            continue
        first, count, step = tracks
        track = round((segment[2] - first) / step)
        nearby = range(max(track - GROUP_PERIOD, 0), min(track + GROUP_PERIOD, count))
        candidates = [number for number in nearby if number % GROUP_PERIOD < GROUP_SIZE]
        target = min(candidates, key=lambda number: abs(number - track))
        y = first + target * step
        lines[index] = WIRE.sub(lambda match: f"{match.group(1)}Metal5 ( {match.group(4)} {y} ) "
                                f"( {match.group(6)} * )", line.rstrip("\n")) + "\n"
        return f"net {net}: Metal5 run at y {segment[2]} moved to reserved track {target} at y {y}"
    sys.exit("corrupt_def: no Metal5 tracks or no horizontal Metal5 run")


def pin_to_other_edge(lines, pin):
    """The pin's position is mirrored across the die, onto the opposite edge."""
    die = None
    inside = False
    for index, line in enumerate(lines):
        match = DIEAREA.match(line)
        if match:
            die = tuple(map(int, match.groups()))
        if re.match(r"^\s*- " + re.escape(pin) + r" \+ NET ", line):
            inside = True
            continue
        match = PLACEMENT.match(line) if inside else None
        if match and die:
            x, y = int(match.group(2)), int(match.group(3))
            x0, y0, x1, y1 = die
            if min(x - x0, x1 - x) <= min(y - y0, y1 - y):
                x = x0 + x1 - x
            else:
                y = y0 + y1 - y
            lines[index] = f"{match.group(1)}{x} {y}{match.group(4)}\n"
            return f"pin {pin} moved from ({match.group(2)} {match.group(3)}) to ({x} {y})"
    sys.exit(f"corrupt_def: no placed pin {pin} or no DIEAREA")


def move_instance(lines, name, dx):
    """The instance's placement moves dx um east."""
    component = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( .*)$")
    units = next((int(match.group(1)) for match in map(
        lambda line: re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line), lines) if match), None)
    for index, line in enumerate(lines):
        match = component.match(line)
        if match and units:
            x = int(match.group(2)) + round(dx * units)
            lines[index] = f"{match.group(1)}{x}{match.group(3)}\n"
            return f"instance {name} moved from x {match.group(2)} to {x}"
    sys.exit(f"corrupt_def: no placed instance {name} or no UNITS line")


def onto_neighbour(lines, master):
    """The first placed instance of master moves onto its nearest neighbour in its row."""
    component = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( .*)$")
    placed = []
    for index, line in enumerate(lines):
        match = component.match(line)
        if match and not re.match(r"sg13g2_(fill|decap)_", match.group(3)):
            placed.append((index, match))
    first = next(((index, match) for index, match in placed if match.group(3) == master), None)
    if first is None:
        sys.exit(f"corrupt_def: no placed instance of {master}")
    index, match = first
    x, y = int(match.group(4)), int(match.group(5))
    row = [other for _, other in placed if int(other.group(5)) == y and other.group(2) != match.group(2)]
    if not row:
        sys.exit(f"corrupt_def: {match.group(2)} has no neighbour in its row")
    neighbour = min(row, key=lambda other: abs(int(other.group(4)) - x))
    lines[index] = f"{match.group(1)}{neighbour.group(4)} {y}{match.group(6)}\n"
    return f"instance {match.group(2)} ({master}) moved from x {x} onto {neighbour.group(2)} at x {neighbour.group(4)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--trunk-to-metal3", metavar="NET")
    parser.add_argument("--onto-reserved", action="store_true")
    parser.add_argument("--pin-to-other-edge", metavar="PIN")
    parser.add_argument("--move-instance", metavar="NAME")
    parser.add_argument("--dx", type=float, default=100.0)
    parser.add_argument("--onto-neighbour", metavar="MASTER")
    args = parser.parse_args()

    with open(args.source) as text:
        lines = text.readlines()
    if args.trunk_to_metal3:
        change = trunk_to_metal3(lines, args.trunk_to_metal3)
    elif args.onto_reserved:
        change = onto_reserved(lines)
    elif args.pin_to_other_edge:
        change = pin_to_other_edge(lines, args.pin_to_other_edge)
    elif args.move_instance:
        change = move_instance(lines, args.move_instance, args.dx)
    elif args.onto_neighbour:
        change = onto_neighbour(lines, args.onto_neighbour)
    else:
        sys.exit("corrupt_def: give --trunk-to-metal3, --onto-reserved, --pin-to-other-edge, "
                 "--move-instance or --onto-neighbour")

    with open(args.target, "w") as out:
        out.writelines(lines)
    print(f"corrupt_def: {change}")


if __name__ == "__main__":
    main()
