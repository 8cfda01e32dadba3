# ===========================================================================
# report_repairs.py : added cells of the final layout by repair step
# ===========================================================================

import argparse
import os
from collections import defaultdict

from report_power import Design, Fault, buffer_like, classify, read_def_components, read_lefs, \
    read_netlist, run

STAGES = ["place", "cts", "route", "eco"]
DESIGN_KINDS = ["slew", "capacitance", "fanout"]
FIELDS = {
    "added": 2, "removed": 2, "resized": 3, "summary": 3,
    "slew": 7, "capacitance": 7, "fanout": 7,
    "setup_endpoints": 1, "hold_endpoints": 1, "setup": 2, "hold": 2,
}
CLASS_COLUMNS = [
    ("repair", "repair_buffer"),
    ("hold", "hold_buffer"),
    ("scan-en", "scan_enable_buffer"),
    ("tie", "tie"),
    ("logic", "logic"),
]


# ---------------------------------------------------------------------------
# Ledger
# ---------------------------------------------------------------------------

class Step:
    def __init__(self, name):
        self.name = name
        self.added = {}
        self.removed = set()
        self.resized = 0
        self.summary = None
        self.violators = []
        self.endpoints = {}
        self.worst = {"setup": [], "hold": []}


def read_ledger(folder):
    steps = []
    by_name = {}
    for stage in STAGES:
        path = os.path.join(folder, f"repair_ledger.{stage}.tsv")
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
        if text and not text.endswith("\n"):
            raise Fault(f"{path}: the last line is cut")
        for number, line in enumerate(text.splitlines(), start=1):
            fields = line.split("\t")
            if len(fields) < 2 or fields[1] not in FIELDS or len(fields) != 2 + FIELDS[fields[1]]:
                raise Fault(f"{path}: unparsed line {number}: '{line[:80]}'")
            name, kind, values = fields[0], fields[1], fields[2:]
            if not name.startswith(stage + "_"):
                raise Fault(f"{path}: line {number}: step {name} of another stage")
            if name not in by_name:
                by_name[name] = Step(name)
                steps.append(by_name[name])
            step = by_name[name]
            if step.summary is not None:
                raise Fault(f"{path}: line {number}: {name} goes on after its summary")
            try:
                if kind == "added":
                    step.added[values[0]] = values[1]
                elif kind == "removed":
                    step.removed.add(values[0])
                elif kind == "resized":
                    step.resized += 1
                elif kind == "summary":
                    step.summary = [int(value) for value in values]
                elif kind in DESIGN_KINDS:
                    net, driver, loads, limit, value, slack, pins = values
                    step.violators.append((kind, net, driver, int(loads), float(limit),
                                           float(value), float(slack), int(pins)))
                elif kind.endswith("_endpoints"):
                    step.endpoints[kind.split("_")[0]] = int(values[0])
                else:
                    step.worst[kind].append((values[0], float(values[1])))
            except ValueError:
                raise Fault(f"{path}: unparsed line {number}: '{line[:80]}'")
        stage_steps = [step for step in steps if step.name.startswith(stage + "_")]
        if not stage_steps:
            raise Fault(f"{path}: no steps")
        for step in stage_steps:
            if step.summary is None:
                raise Fault(f"{path}: {step.name} has no summary line")
            counted = [len(step.added), len(step.removed), step.resized]
            if counted != step.summary:
                raise Fault(f"{path}: {step.name} lists {counted} added, removed, resized, "
                            f"its summary {step.summary}")
    return steps


# ---------------------------------------------------------------------------
# Tracing in the final netlist
# ---------------------------------------------------------------------------

def root_driver(design, synthesized, name):
    """First driver behind a buffer that is not a buffer added by the layout."""
    seen = set()
    while True:
        seen.add(name)
        nets = [net for pin, net in design.inputs(name)]
        if not nets:
            return "unconnected"
        net = nets[0]
        if net not in design.driver:
            return net if net in design.ports else "undriven"
        source, pin = design.driver[net]
        if source in synthesized or not buffer_like(design.masters[source]) or source in seen:
            return f"{source}/{pin}"
        name = source


def pins_behind(design, synthesized, nets):
    """Pins reached forward from the nets through buffers added by the layout."""
    found = set()
    queue = list(nets)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.ports.get(net) == "output":
            found.add(net)
        for load, pin in design.loads.get(net, []):
            if load not in synthesized and buffer_like(design.masters[load]):
                queue.extend(design.outputs(load))
            else:
                found.add(f"{load}/{pin}")
    return found


def driver_net(design, driver):
    if "/" not in driver:
        return driver if driver in design.ports else None
    name, pin = driver.rsplit("/", 1)
    return design.pins.get(name, {}).get(pin)


def fit(text, width):
    return text if len(text) <= width else "..." + text[len(text) - width + 3:]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(args, out):
    lefs = read_lefs(args.lef)
    _, components = read_def_components(args.def_file)
    instances, ports = read_netlist(args.netlist)
    synth_instances, _ = read_netlist(args.synth_netlist, connections=False)
    steps = read_ledger(args.ledger_dir)

    for name, (master, _) in instances.items():
        if name not in components or components[name][0] != master:
            raise Fault(f"{name} ({master}) of {args.netlist} is not so in the DEF")
    design = Design(instances, ports, lefs)
    synthesized = set(synth_instances)
    extra = {name: master for name, (master, _) in components.items() if name not in instances}
    cells = classify(design, lefs, extra)

    def rule():
        print("-" * 100, file=out)

    # last step to add each name
    made_by = {}
    for step in steps:
        for name in step.added:
            made_by[name] = step.name
    added = [name for name, (_, kind) in cells.items() if kind != "fill" and name not in synthesized]
    survivors = defaultdict(list)
    outside = defaultdict(int)
    for name in added:
        if name in made_by:
            survivors[made_by[name]].append(name)
        else:
            outside[cells[name][1]] += 1

    print(f"ledger: {args.ledger_dir}, {len(steps)} steps", file=out)
    print(f"layout: {args.def_file}, {len(instances)} cells, {len(added)} of them not in "
          f"{args.synth_netlist}", file=out)

    # steps
    print("\nCells by step: added, removed (synth: of them from synthesis) and resized by the step, "
          "and those it added that are", file=out)
    print("in the final layout, by class", file=out)
    header = f"{'step':<22} {'added':>7} {'removed':>8} {'synth':>6} {'resized':>8} {'final':>7}"
    header += "".join(f" {label:>7}" for label, _ in CLASS_COLUMNS) + f" {'other':>7}"
    print(header, file=out)
    rule()
    totals = defaultdict(int)
    for step in steps:
        kinds = defaultdict(int)
        for name in survivors[step.name]:
            kinds[cells[name][1]] += 1
        line = f"{step.name:<22} {len(step.added):>7} {len(step.removed):>8} " \
               f"{len(step.removed & synthesized):>6} {step.resized:>8} {len(survivors[step.name]):>7}"
        known = 0
        for label, kind in CLASS_COLUMNS:
            line += f" {kinds[kind]:>7}"
            known += kinds[kind]
            totals[label] += kinds[kind]
        line += f" {len(survivors[step.name]) - known:>7}"
        totals["other"] += len(survivors[step.name]) - known
        totals["final"] += len(survivors[step.name])
        print(line, file=out)
    rule()
    line = f"{'by the ledgered steps':<22} {'':>7} {'':>8} {'':>6} {'':>8} {totals['final']:>7}"
    line += "".join(f" {totals[label]:>7}" for label, _ in CLASS_COLUMNS) + f" {totals['other']:>7}"
    print(line, file=out)

    # classes
    print("\nCells added by the layout by class: made by a ledgered step, or outside them", file=out)
    print(f"{'class':<22} {'added':>7} {'ledger':>7} {'outside':>8}  steps", file=out)
    rule()
    by_class = defaultdict(lambda: defaultdict(int))
    for name in added:
        by_class[cells[name][1]][made_by.get(name, "outside")] += 1
    for kind in sorted(by_class, key=lambda key: -sum(by_class[key].values())):
        counts = by_class[kind]
        inside = sum(count for step, count in counts.items() if step != "outside")
        detail = ", ".join(f"{step} {count}" for step, count in
                           sorted(counts.items(), key=lambda item: -item[1]) if step != "outside")
        print(f"{kind:<22} {sum(counts.values()):>7} {inside:>7} {counts['outside']:>8}  {detail}",
              file=out)
    rule()
    print(f"{'total':<22} {len(added):>7} {totals['final']:>7} {sum(outside.values()):>8}", file=out)
    if totals["final"] + sum(outside.values()) != len(added):
        raise Fault("cells by step and outside do not add up to the added cells")

    # what each step met before it ran
    for step in steps:
        final = survivors[step.name]
        if not final and not step.violators and not step.endpoints:
            continue
        print(f"\n{step.name}: {len(step.added)} added, {len(final)} in the final layout", file=out)
        if step.violators:
            nets = defaultdict(set)
            for kind, net, *_ in step.violators:
                nets[kind].add(net)
            print("  before: " + ", ".join(f"{len(nets[kind])} nets over the {kind} limit"
                                           for kind in DESIGN_KINDS), file=out)
        for check in ("setup", "hold"):
            if check in step.endpoints:
                worst = step.worst[check]
                text = f", worst {worst[0][1]:.3f} ns at {worst[0][0]}" if worst else ""
                print(f"  before: {step.endpoints[check]} endpoints violate {check}{text}", file=out)
        buffers = [name for name in final if buffer_like(design.masters[name])]
        if not buffers:
            continue

        roots = defaultdict(int)
        for name in buffers:
            roots[root_driver(design, synthesized, name)] += 1

        sources = defaultdict(int)
        for root, count in roots.items():
            name = root.rsplit("/", 1)[0]
            sources["input port" if "/" not in root else cells[name][1] if name in cells
                    else "none"] += count
        print("  buffers by the driver behind them: " + ", ".join(
            f"{kind} {count}" for kind, count in sorted(sources.items(), key=lambda item: -item[1])),
            file=out)
        units = defaultdict(int)
        for root, count in roots.items():
            name = root.rsplit("/", 1)[0]
            units[cells[name][0] if "/" in root and name in cells else "top"] += count
        print("  buffers by the unit of that driver: " + ", ".join(
            f"{unit} {count}" for unit, count in
            sorted(units.items(), key=lambda item: (-item[1], item[0]))[:8]), file=out)

        listed = defaultdict(list)
        for kind, net, driver, loads, *_ in step.violators:
            listed[driver].append((kind, loads))
        if step.violators:
            print(f"  {'limit':<12} {'nets':>6} {'buffered':>9} {'buffers':>8}  fanout before the step",
                  file=out)
            for kind in DESIGN_KINDS:
                entries = [entry for entry in step.violators if entry[0] == kind]
                if not entries:
                    continue
                drivers = {entry[2] for entry in entries}
                buffered = [driver for driver in drivers if driver in roots]
                fanouts = sorted(entry[3] for entry in entries)
                print(f"  {kind:<12} {len(entries):>6} {len(buffered):>9} "
                      f"{sum(roots[driver] for driver in buffered):>8}  "
                      f"{fanouts[0]} to {fanouts[-1]}, median {fanouts[len(fanouts) // 2]}", file=out)
            on_listed = sum(count for root, count in roots.items() if root in listed)
            print(f"  {on_listed} of {len(buffers)} buffers stand behind a driver listed before the "
                  f"step", file=out)

        print(f"  {'driver behind the buffers':<64} {'buffers':>7} {'loads':>6} {'before':>6}  limits",
              file=out)
        for root, count in sorted(roots.items(), key=lambda item: (-item[1], item[0]))[:args.top]:
            kinds = listed.get(root, [])
            before = str(max(loads for _, loads in kinds)) if kinds else "-"
            net = driver_net(design, root)
            loads = len(pins_behind(design, synthesized, [net])) if net else 0
            print(f"  {fit(root, 64):<64} {count:>7} {loads:>6} {before:>6}  "
                  f"{','.join(sorted({kind for kind, _ in kinds})) or '-'}", file=out)

        holds = [name for name in buffers if cells[name][1] == "hold_buffer"]
        if holds:
            ends = defaultdict(int)
            for name in holds:
                for pin in pins_behind(design, synthesized, design.outputs(name)):
                    ends[pin] += 1
            worst = {pin for pin, _ in step.worst["hold"]}
            print(f"  {'end pin of the hold buffers':<64} {'buffers':>7}  among the worst listed",
                  file=out)
            for pin, count in sorted(ends.items(), key=lambda item: (-item[1], item[0]))[:args.top]:
                print(f"  {fit(pin, 64):<64} {count:>7}  {'yes' if pin in worst else '-'}", file=out)

    print("\nreport_repairs: done", file=out)


def main():
    parser = argparse.ArgumentParser(description="Added cells of the final layout by repair step.")
    parser.add_argument("--ledger-dir", required=True, help="layout folder with repair_ledger.*.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--synth-netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell or SRAM LEF")
    parser.add_argument("--top", type=int, default=10, help="drivers and end pins listed per step")
    parser.add_argument("--out", help="report file, besides standard output")
    args = parser.parse_args()

    run(report, args, "report_repairs")

if __name__ == "__main__":
    main()
