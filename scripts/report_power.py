# ===========================================================================
# report_power.py : workload power by class, unit and clock gate
# ===========================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

TOLERANCE_MW = 0.01


class Fault(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


# ---------------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------------

def read_lefs(paths):
    """Pin directions and class of every master: {master: (class, {pin: (dir, use)})}."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = ["", {}]
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name][0] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[name][1][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name][1][pin][0] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[name][1][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not masters:
        raise Fault("no MACRO in the LEF files")
    return masters


# ---------------------------------------------------------------------------
# Netlists and DEF
# ---------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_of(expression):
    expression = expression.strip()
    if not expression or re.match(r"^\d+'[bhd]", expression):
        return None
    return plain(expression)


def read_netlist(path, connections=True):
    """Instances {name: (master, {pin: [net or None, ...]})} and ports {net: direction}."""
    text = read_text(path)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise Fault(f"{path}: {len(modules)} modules, expected one flat module")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:]
    body = body[:body.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        keyword = statement.split()[0]
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword in ("input", "output", "inout"):
            match = DECLARATION.match(statement)
            if not match:
                raise Fault(f"{path}: unparsed declaration '{statement.strip()[:80]}'")
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
            continue
        if keyword == "assign":
            raise Fault(f"{path}: assign statements are not expected in a layout netlist")
        match = INSTANCE.match(statement)
        if not match:
            raise Fault(f"{path}: unparsed statement '{statement.strip()[:80]}'")
        master, name, pins = match.groups()
        name = plain(name)
        if name in instances:
            raise Fault(f"{path}: instance {name} twice")
        if not connections:
            instances[name] = (master, None)
            continue
        found = {}
        for pin, expression in CONNECTION.findall(pins):
            if expression.startswith("{"):
                found[pin] = [net_of(item) for item in expression[1:-1].split(",")]
            else:
                found[pin] = [net_of(expression)]
        if CONNECTION.sub("", pins).strip(" \t\n,") != "":
            raise Fault(f"{path}: unparsed connections of {name}")
        instances[name] = (master, found)
    if not instances:
        raise Fault(f"{path}: no instances")
    return instances, ports


def read_def_components(path):
    """{name: (master, status)} from the COMPONENTS section."""
    components = {}
    declared = None
    design = None
    try:
        stream = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with stream:
        inside = False
        pending = ""
        for line in stream:
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if ";" not in line:
                continue
            words = pending.split()
            pending = ""
            if len(words) < 3 or words[0] != "-":
                raise Fault(f"{path}: unparsed component '{' '.join(words)[:80]}'")
            status = "UNPLACED"
            for word in ("PLACED", "FIXED", "COVER"):
                if "+" in words and word in words:
                    status = word
            components[words[1].replace("\\", "")] = (words[2], status)
    if declared is None:
        raise Fault(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise Fault(f"{path}: {len(components)} components read, {declared} declared")
    return design, components


# ---------------------------------------------------------------------------
# Sign-off power folder
# ---------------------------------------------------------------------------

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_power(folder):
    path = f"{folder}/power/instances.tsv"
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise Fault(f"{path}: header is not {' '.join(POWER_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise Fault(f"{path}: unparsed line {number}: '{line[:80]}'")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Fault(f"{path}: unparsed line {number}: '{line[:80]}'")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
            raise Fault(f"{path}: line {number}: parts do not add up to the total")
        if fields[0] in power:
            raise Fault(f"{path}: instance {fields[0]} twice")
        power[fields[0]] = (fields[1], values[3] * 1e3)
    if not power:
        raise Fault(f"{path}: no instances")

    path = f"{folder}/report.json"
    try:
        figures = json.loads(read_text(path))["checks"]["power"]["figures"]
        total = float(figures["power_mw"]["value"])
    except (ValueError, KeyError, TypeError):
        raise Fault(f"{path}: no power_mw figure of the power check")
    return power, total


def unescape(key):
    return re.sub(r"\\(.)", r"\1", key)


def read_activity(folder):
    path = f"{folder}/activity/activity.tcl"
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Fault(f"{path}: unparsed line {number}: '{line[:80]}'")
        try:
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Fault(f"{path}: unparsed line {number}: '{line[:80]}'")
    if not activity:
        raise Fault(f"{path}: no activity lines")
    return activity


# ---------------------------------------------------------------------------
# Classes and units, as in scripts/cell_units.tcl
# ---------------------------------------------------------------------------

ADDED_NAMES = [
    ("clock_tree", re.compile(r"^(clkbuf|clkload|pclk_delay)|_clock\d*$")),
    ("port_buffer", re.compile(r"^(input\d+|output\d+|port_buffer\d*|scan_out_buffer_\d+)$")),
    ("hold_buffer", re.compile(r"^hold\d+$")),
    ("repair_buffer", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|fanout|load_slew)\d+$")),
    ("scan_enable_buffer", re.compile(r"^scan_enable_\d+$")),
    ("logic", re.compile(r"^(remap\d+|_\d+_)$")),
]
SCAN_ENABLE_PORT = "scan_en"


def buffer_like(master):
    return re.match(r"^sg13g2_(buf|inv|dlygate)", master) is not None


def sequential(master):
    return re.match(r"^sg13g2_(s?df|s?dl[hl])", master) is not None


def name_unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def class_of(name, master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    if lef_class == "CORE SPACER" or re.match(r"^sg13g2_(fill|decap)_", master):
        return "fill"
    if master == "sg13g2_antennanp":
        return "antenna"
    if "lgcp" in master:
        return "clock_gate"
    if sequential(master):
        return "lockup" if re.match(r"^scan_lockup_\d+$", name) else "register"
    if re.match(r"^sg13g2_tie(hi|lo)$", master):
        return "tie"
    for kind, pattern in ADDED_NAMES:
        if pattern.search(name):
            return kind
    if "." in name:
        return "logic"
    raise Fault(f"no class for {name} ({master})")


class Design:
    def __init__(self, instances, ports, lefs):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = ports
        for name, (master, connections) in instances.items():
            if master not in lefs:
                raise Fault(f"master {master} of {name} is in no LEF")
            lef_pins = lefs[master][1]
            self.masters[name] = master
            self.pins[name] = {}
            # A bus pin of an SRAM is joined by a concatenation, its highest bit first.
            for pin, nets in connections.items():
                names = [pin] if len(nets) == 1 and pin in lef_pins else \
                        [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
                for bit, net in zip(names, nets):
                    if bit not in lef_pins:
                        raise Fault(f"pin {bit} of {name} is not in the LEF of {master}")
                    direction, use = lef_pins[bit]
                    if net is None or use in ("POWER", "GROUND"):
                        continue
                    self.pins[name][bit] = net
                    if direction in ("INPUT", "INOUT"):
                        self.loads[net].append((name, bit))
                    if direction in ("OUTPUT", "INOUT") and net not in self.driver:
                        self.driver[net] = (name, bit)
        self.lefs = lefs

    def inputs(self, name):
        lef_pins = self.lefs[self.masters[name]][1]
        return [(pin, net) for pin, net in self.pins[name].items()
                if lef_pins[pin][0] in ("INPUT", "INOUT")]

    def outputs(self, name):
        lef_pins = self.lefs[self.masters[name]][1]
        return [net for pin, net in self.pins[name].items()
                if lef_pins[pin][0] in ("OUTPUT", "INOUT")]


def scan_enable_tree(design):
    if SCAN_ENABLE_PORT not in design.ports:
        raise Fault(f"no {SCAN_ENABLE_PORT} port")
    tree = set()
    queue = [SCAN_ENABLE_PORT]
    while queue:
        net = queue.pop()
        for name, _ in design.loads.get(net, []):
            if not buffer_like(design.masters[name]) or name in tree:
                continue
            tree.add(name)
            queue.extend(design.outputs(name))
    return tree


def classify(design, lefs, extra):
    """{name: (unit, class)} for every cell, fillers of the DEF from extra."""
    scan_tree = scan_enable_tree(design)
    cls = {}
    unit = {}
    frontier = []
    antennas = []
    still_open = set()
    for name, master in design.masters.items():
        kind = class_of(name, master, lefs[master][0])
        if name in scan_tree and kind in ("logic", "repair_buffer", "hold_buffer"):
            kind = "scan_enable_buffer"
        cls[name] = kind
        if kind == "macro":
            unit[name] = "macro"
            frontier.append((name, name_unit(name)))
        elif kind in ("register", "clock_gate"):
            unit[name] = name_unit(name)
            frontier.append((name, unit[name]))
        elif kind in ("lockup", "port_buffer"):
            unit[name] = "top"
            frontier.append((name, "top"))
        elif kind == "clock_tree":
            unit[name] = "clock"
            frontier.append((name, "clock"))
        elif kind == "fill":
            unit[name] = "top"
        elif kind == "antenna":
            antennas.append(name)
        else:
            still_open.add(name)

    # output ports count as endpoints of the top
    for port, direction in design.ports.items():
        if direction != "output" or port not in design.driver:
            continue
        name = design.driver[port][0]
        if name in still_open:
            unit[name] = "top"
            still_open.discard(name)
            frontier.append((name, "top"))

    # level by level
    while frontier:
        votes = defaultdict(lambda: defaultdict(int))
        for name, vote in frontier:
            for _, net in design.inputs(name):
                source = design.driver.get(net)
                if source is None or source[0] not in still_open:
                    continue
                votes[source[0]][vote] += 1
        frontier = []
        for name, counts in votes.items():
            unit[name] = min(counts.items(), key=lambda item: (-item[1], item[0]))[0]
            still_open.discard(name)
            frontier.append((name, unit[name]))
    for name in still_open:
        unit[name] = "top"

    # an antenna cell belongs to the driver of the wire it guards
    for name in antennas:
        unit[name] = "top"
        for _, net in design.inputs(name):
            if net in design.driver:
                unit[name] = unit[design.driver[net][0]]

    cells = {name: (unit[name], cls[name]) for name in design.masters}
    for name, master in extra.items():
        kind = class_of(name, master, lefs[master][0] if master in lefs else "")
        if kind != "fill":
            raise Fault(f"{name} ({master}) of the DEF is not in the netlist")
        cells[name] = ("top", "fill")
    return cells


# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

CLOCK_PINS = {"CLK", "GATE", "GATE_N"}


def trace_clocks(design, cells, roots):
    """Root and last clock gate of every clock sink, gate and tree cell."""
    sinks = {}
    gates = {}
    tree = {}
    other = []
    seen = set()
    queue = [(root, root, None) for root in roots]
    while queue:
        net, root, gate = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            kind = cells[name][1]
            master = design.masters[name]
            if kind in ("register", "lockup") and pin in CLOCK_PINS:
                sinks[name] = (root, gate)
            elif kind == "macro" and "CLK" in pin:
                sinks[name] = (root, gate)
            elif kind == "clock_gate" and pin == "CLK":
                gates[name] = (root, gate)
                queue.extend((out, root, name) for out in design.outputs(name))
            elif buffer_like(master) and pin == "A":
                tree[name] = (root, gate)
                queue.extend((out, root, gate) for out in design.outputs(name))
            else:
                other.append(f"{name}/{pin}")
    return sinks, gates, tree, other


# u_trk_binner.g_queue[0].store[349]$_DFFE_PP_ is u_trk_binner.g_queue[0].store
def register_group(name):
    name = name.split("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", name)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

CLASS_ROWS = [
    ("flip-flops", "register"),
    ("clock tree", "clock_tree"),
    ("clock gates", "clock_gate"),
    ("SRAM macros", "macro"),
    ("synthesized logic", "logic synthesized"),
    ("logic rebuilt by repair", "logic added"),
    ("repair buffers", "repair_buffer"),
    ("hold buffers", "hold_buffer"),
    ("scan-enable buffers", "scan_enable_buffer"),
    ("port buffers", "port_buffer"),
    ("tie cells", "tie"),
    ("antenna, lockup, fill", "antenna lockup fill"),
]

UNIT_COLUMNS = [
    ("flops", {"register"}),
    ("clock", {"clock_tree", "clock_gate"}),
    ("SRAM", {"macro"}),
    ("logic", {"logic"}),
    ("buffers", {"repair_buffer", "hold_buffer", "scan_enable_buffer", "port_buffer"}),
    ("other", {"tie", "antenna", "lockup", "fill"}),
]


def row_of(kind, synthesized):
    if kind == "logic":
        return "synthesized logic" if synthesized else "logic rebuilt by repair"
    for row, classes in CLASS_ROWS:
        if kind in classes.split():
            return row
    raise Fault(f"class {kind} has no row")


def check_sum(label, values, total):
    if abs(sum(values) - total) > TOLERANCE_MW:
        raise Fault(f"{label} add up to {sum(values):.3f} mW, not {total:.3f} mW")


def report(args, out):
    lefs = read_lefs(args.lef)
    design_name, components = read_def_components(args.def_file)
    instances, ports = read_netlist(args.netlist)
    synthesized = set(read_netlist(args.synth_netlist, connections=False)[0])
    power, total = read_power(args.power_dir)
    activity = read_activity(args.power_dir)

    # inputs of one layout
    for name, (master, status) in components.items():
        if status == "UNPLACED":
            raise Fault(f"{name} is not placed in {args.def_file}")
        if name not in power:
            raise Fault(f"{name} of the DEF is not in instances.tsv")
        if power[name][0] != master:
            raise Fault(f"{name} is {master} in the DEF and {power[name][0]} in instances.tsv")
    for name in power:
        if name not in components:
            raise Fault(f"{name} of instances.tsv is not in the DEF")
    for name, (master, _) in instances.items():
        if name not in components or components[name][0] != master:
            raise Fault(f"{name} ({master}) of {args.netlist} is not so in the DEF")
    tsv_total = sum(value for _, value in power.values())
    if abs(tsv_total - total) > TOLERANCE_MW:
        raise Fault(f"instances.tsv adds up to {tsv_total:.3f} mW, the power check gives {total:.3f} mW")

    design = Design(instances, ports, lefs)
    extra = {name: master for name, (master, _) in components.items() if name not in instances}
    cells = classify(design, lefs, extra)

    def mw(name):
        return power[name][1]

    def rule():
        print("-" * 100, file=out)

    print(f"power: {args.power_dir}, design {design_name}", file=out)
    print(f"layout: {args.def_file}, {len(components)} components, "
          f"{len(instances)} in {args.netlist}", file=out)
    print(f"total: {total:.3f} mW by the power check, {tsv_total:.3f} mW over instances.tsv",
          file=out)

    # by class
    rows = defaultdict(lambda: [0, 0.0])
    for name, (unit, kind) in cells.items():
        row = row_of(kind, name in synthesized)
        rows[row][0] += 1
        rows[row][1] += mw(name)
    check_sum("class rows", [value for _, value in rows.values()], total)
    print("\nPower by class", file=out)
    print(f"{'class':<26} {'cells':>9} {'mW':>10} {'share %':>8}", file=out)
    rule()
    for row, _ in CLASS_ROWS:
        count, value = rows.get(row, [0, 0.0])
        print(f"{row:<26} {count:>9} {value:>10.3f} {100 * value / total:>8.1f}", file=out)
    rule()
    print(f"{'total':<26} {sum(count for count, _ in rows.values()):>9} "
          f"{sum(value for _, value in rows.values()):>10.3f} {100.0:>8.1f}", file=out)

    # by unit
    def power_unit(name):
        unit, kind = cells[name]
        return name_unit(name) if kind == "macro" else unit

    units = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    for name, (unit, kind) in cells.items():
        key = power_unit(name)
        units[key][kind] += mw(name)
        unit_cells[key] += 1
    unit_totals = {unit: sum(parts.values()) for unit, parts in units.items()}
    check_sum("unit rows", unit_totals.values(), total)
    print("\nPower by unit in mW (SRAMs under the unit of their name, clock tree cells as unit clock)",
          file=out)
    header = f"{'unit':<18} {'cells':>8} {'total':>9} {'share %':>8}"
    header += "".join(f" {column:>8}" for column, _ in UNIT_COLUMNS)
    print(header, file=out)
    rule()
    for unit in sorted(units, key=lambda key: -unit_totals[key]):
        line = f"{unit:<18} {unit_cells[unit]:>8} {unit_totals[unit]:>9.3f} " \
               f"{100 * unit_totals[unit] / total:>8.1f}"
        for _, classes in UNIT_COLUMNS:
            line += f" {sum(units[unit][kind] for kind in classes):>8.3f}"
        print(line, file=out)
    rule()

    # clock gating
    roots = [port for port in ("clk", "pclk") if port in ports]
    if roots != ["clk", "pclk"]:
        raise Fault("the clk and pclk ports are not both in the netlist")
    frequency = {}
    for root in roots:
        if root not in activity or activity[root][0] <= 0:
            raise Fault(f"no activity of the clock port {root}")
        frequency[root] = activity[root][0] / 2
    sinks, gates, tree, other = trace_clocks(design, cells, roots)
    registers = [name for name, (_, kind) in cells.items() if kind == "register"]
    unreached = [name for name in registers if name not in sinks]
    if unreached:
        raise Fault(f"{len(unreached)} flip-flops on no traced clock, such as {unreached[0]}")
    all_gates = [name for name, (_, kind) in cells.items() if kind == "clock_gate"]
    if sorted(all_gates) != sorted(gates):
        raise Fault(f"{len(all_gates) - len(gates)} clock gates are not on a traced clock")
    tree_classes = defaultdict(int)
    for name in tree:
        tree_classes[cells[name][1]] += 1

    print(f"\nClock nets: clk {frequency['clk'] / 1e6:.3f} MHz and pclk "
          f"{frequency['pclk'] / 1e6:.3f} MHz on the workload (half the port's toggle rate)",
          file=out)
    print(f"traced: {len(sinks)} clock pins of flip-flops, latches and SRAMs, {len(gates)} clock gates, "
          f"{len(tree)} buffers and inverters "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(tree_classes.items()))})",
          file=out)
    print(f"other loads of clock nets: {len(other)}"
          + (f", such as {', '.join(other[:5])}" if other else ""), file=out)

    behind = defaultdict(list)
    for name in registers:
        root, gate = sinks[name]
        behind[gate].append(name)
    tree_behind = defaultdict(list)
    for name, (root, gate) in tree.items():
        tree_behind[gate].append(name)
    tree_gated = sum(mw(name) for gate in tree_behind if gate for name in tree_behind[gate])
    tree_free = sum(mw(name) for name in tree_behind.get(None, []))
    print(f"clock tree: {tree_gated:.3f} mW behind gates, {tree_free:.3f} mW on free-running nets",
          file=out)

    print("\nClock gates, the flip-flops behind each (through buffers to the clock pins) and the "
          "enable on the workload", file=out)
    print(f"{'gate':<48} {'flops':>6} {'flop mW':>8} {'tree':>5} {'tree mW':>8} "
          f"{'enable %':>8} {'toggles/cyc':>11}", file=out)
    rule()
    for gate in sorted(gates):
        root, parent = gates[gate]
        flops = behind.get(gate, [])
        units_behind = defaultdict(int)
        for name in flops:
            units_behind[cells[name][0]] += 1
        key = f"{gate}.GATE"
        if key not in activity:
            raise Fault(f"no activity of {key}")
        toggles, duty = activity[key]
        print(f"{gate:<48} {len(flops):>6} {sum(mw(name) for name in flops):>8.3f} "
              f"{len(tree_behind.get(gate, [])):>5} "
              f"{sum(mw(name) for name in tree_behind.get(gate, [])):>8.3f} "
              f"{100 * duty:>8.1f} {toggles / frequency[root]:>11.4f}", file=out)
        if parent or len(units_behind) > 1 or (flops and name_unit(gate) not in units_behind):
            detail = ", ".join(f"{unit} {count}" for unit, count in sorted(units_behind.items()))
            print(f"    behind {parent or root}; flops by unit: {detail or 'none'}", file=out)
        sce = activity.get(f"{gate}.SCE", (0.0, 0.0))
        if sce[1] > 0:
            print(f"    scan enable SCE at 1 for {100 * sce[1]:.1f}% of the time", file=out)
    rule()

    print("\nFlip-flops and their power by unit and clock", file=out)
    print(f"{'unit':<18} {'gated':>7} {'clk':>7} {'pclk':>6} {'gated mW':>9} {'clk mW':>8} "
          f"{'pclk mW':>8} {'gated %':>8}", file=out)
    rule()
    by_unit = defaultdict(lambda: {"gated": [0, 0.0], "clk": [0, 0.0], "pclk": [0, 0.0]})
    for name in registers:
        root, gate = sinks[name]
        column = "gated" if gate else root
        by_unit[cells[name][0]][column][0] += 1
        by_unit[cells[name][0]][column][1] += mw(name)
    sums = {"gated": [0, 0.0], "clk": [0, 0.0], "pclk": [0, 0.0]}
    for unit in sorted(by_unit):
        entry = by_unit[unit]
        flop_mw = sum(value for _, value in entry.values())
        print(f"{unit:<18} {entry['gated'][0]:>7} {entry['clk'][0]:>7} {entry['pclk'][0]:>6} "
              f"{entry['gated'][1]:>9.3f} {entry['clk'][1]:>8.3f} {entry['pclk'][1]:>8.3f} "
              f"{100 * entry['gated'][1] / flop_mw if flop_mw else 0:>8.1f}", file=out)
        for column in sums:
            sums[column][0] += entry[column][0]
            sums[column][1] += entry[column][1]
    rule()
    flop_total = sum(value for _, value in sums.values())
    print(f"{'total':<18} {sums['gated'][0]:>7} {sums['clk'][0]:>7} {sums['pclk'][0]:>6} "
          f"{sums['gated'][1]:>9.3f} {sums['clk'][1]:>8.3f} {sums['pclk'][1]:>8.3f} "
          f"{100 * sums['gated'][1] / flop_total:>8.1f}", file=out)
    check_sum("flip-flop rows", [flop_total], rows["flip-flops"][1])

    # ungated register groups
    groups = defaultdict(lambda: {"count": 0, "mw": 0.0, "changes": [], "clock": set()})
    for name in registers:
        root, gate = sinks[name]
        if gate:
            continue
        key = f"{name}.Q"
        if key not in activity:
            raise Fault(f"no activity of {key}")
        group = groups[register_group(name)]
        group["count"] += 1
        group["mw"] += mw(name)
        group["changes"].append(activity[key][0] / frequency[root])
        group["clock"].add(root)
    ranked = sorted(groups.items(), key=lambda item: (-item[1]["mw"], item[0]))
    print(f"\nUngated register groups ({len(ranked)} groups, bit indices stripped), by flop power",
          file=out)
    print("changes/cycle: Q toggles per second over the clock frequency, mean and largest over the "
          "group's bits. Each change", file=out)
    print("of a Q is one toggle, so this is the share of cycles in which a bit changes, at most "
          "(it would count", file=out)
    print("twice a bit that changed and changed back within one cycle). The clock itself makes "
          "two toggles per cycle.", file=out)
    print(f"{'register group':<58} {'clock':>5} {'flops':>6} {'flop mW':>8} {'mean':>7} {'max':>7}",
          file=out)
    rule()
    shown = ranked if args.groups <= 0 else ranked[:args.groups]
    for group, entry in shown:
        changes = entry["changes"]
        print(f"{group:<58} {'/'.join(sorted(entry['clock'])):>5} {entry['count']:>6} "
              f"{entry['mw']:>8.3f} {sum(changes) / len(changes):>7.4f} {max(changes):>7.4f}",
              file=out)
    rest = ranked[len(shown):]
    if rest:
        print(f"{len(rest)} more groups, {sum(entry['count'] for _, entry in rest)} flops, "
              f"{sum(entry['mw'] for _, entry in rest):.3f} mW", file=out)
    rule()
    ungated_mw = sum(entry["mw"] for _, entry in ranked)
    print(f"ungated: {sum(entry['count'] for _, entry in ranked)} flops, {ungated_mw:.3f} mW", file=out)
    for bound in (0.01, 0.05):
        quiet = [entry for _, entry in ranked
                 if sum(entry["changes"]) / len(entry["changes"]) < bound]
        print(f"groups whose bits change in less than {100 * bound:.0f}% of cycles on the mean: "
              f"{len(quiet)} groups, {sum(entry['count'] for entry in quiet)} flops, "
              f"{sum(entry['mw'] for entry in quiet):.3f} mW", file=out)
    check_sum("ungated groups", [ungated_mw], sums["clk"][1] + sums["pclk"][1])

    print("\nreport_power: done", file=out)


class Tee:
    def __init__(self, streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)


# The report goes to standard output and to args.out. A fault ends both
# with the FAIL line, so that a stale report cannot pass for a new one.
def run(report_function, args, program):
    streams = [sys.stdout]
    if args.out:
        try:
            streams.append(open(args.out, "w"))
        except OSError as error:
            print(f"{program}: FAIL cannot write {args.out}: {error.strerror}")
            sys.exit(1)
    try:
        report_function(args, Tee(streams))
    except Fault as fault:
        message = str(fault)
    except (KeyError, ValueError, IndexError) as error:
        message = f"unexpected input: {error!r}"
    else:
        return
    for stream in streams:
        print(f"{program}: FAIL {message}", file=stream)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Workload power by class, unit and clock gate.")
    parser.add_argument("--power-dir", required=True, help="sign-off output folder of the power check")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or SRAM LEF")
    parser.add_argument("--groups", type=int, default=40, help="ungated groups listed, 0 for all")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    run(report, args, "report_power")


if __name__ == "__main__":
    main()
