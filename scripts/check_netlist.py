#!/usr/bin/env python3
# ===========================================================================
# check_netlist.py : hand-off netlists against the DEF and each other
# ===========================================================================

import argparse
import re
import sys

FILLER = re.compile(r"^sg13g2_fill_\d+$")
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\\\S+\s|\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*$")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Ports as {bit: direction} and instances as {name: (master, {pin: connection})}."""
    with open(path) as text:
        body = text.read()
    if body.count("endmodule") != 1:
        raise SystemExit(f"check_netlist: FAIL {path} holds {body.count('endmodule')} modules, not one")
    ports = {}
    instances = {}
    for statement in body.split(";"):
        match = PORT.match(statement)
        if match:
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "assign", "wire"):
            continue
        master, name, body_pins = match.groups()
        pins = {plain(pin): " ".join(plain(word) for word in net.split())
                for pin, net in PIN.findall(body_pins)}
        instances[plain(name)] = (master, pins)
    return ports, instances


def read_def(path):
    components = {}
    pins = set()
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
                if words[1] == "PINS":
                    break
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "PINS" and words[0] == "-":
                pins.add(plain(words[1]))
    return components, pins


def read_supply_pins(paths):
    """{master: {pin: POWER or GROUND}} from the LEF files."""
    supplies = {}
    for path in paths:
        master = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    supplies.setdefault(master, {})
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    supplies[master][pin] = words[1].rstrip(";")
    return supplies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []

    def fault(message):
        faults.append(message)
        if len(faults) <= 30:
            print(f"check_netlist: fault: {message}")

    ports, instances = read_netlist(args.netlist)
    power_ports, power_instances = read_netlist(args.power)
    components, def_pins = read_def(args.def_file)
    supplies = read_supply_pins(args.lef)

    # instances against the DEF, fillers aside
    placed = {name: master for name, master in components.items() if not FILLER.match(master)}
    fillers = len(components) - len(placed)
    for name in sorted(set(placed) - set(instances))[:10]:
        fault(f"{placed[name]} {name} of the DEF is not in {args.netlist}")
    for name in sorted(set(instances) - set(placed))[:10]:
        fault(f"{instances[name][0]} {name} of {args.netlist} is not placed in the DEF")
    for name in sorted(set(placed) & set(instances)):
        if placed[name] != instances[name][0]:
            fault(f"{name} is {instances[name][0]} in the netlist and {placed[name]} in the DEF")

    # ports against the DEF
    signal_pins = {pin for pin in def_pins if pin not in ("VDD", "VSS")}
    if set(ports) != signal_pins:
        fault(f"netlist ports and DEF pins differ: {sorted(set(ports) ^ signal_pins)[:10]}")
    if set(power_ports) != def_pins:
        fault(f"power netlist ports and DEF pins differ: {sorted(set(power_ports) ^ def_pins)[:10]}")
    for supply in ("VDD", "VSS"):
        if power_ports.get(supply) not in ("inout", "input"):
            fault(f"power netlist has no supply port {supply}")

    # the power netlist is the netlist with supply pins on VDD and VSS
    if set(power_instances) != set(instances):
        fault(f"the two netlists differ in {len(set(power_instances) ^ set(instances))} instances")
    supply_pins = 0
    for name in sorted(set(power_instances) & set(instances)):
        master, pins = power_instances[name]
        if master != instances[name][0]:
            fault(f"{name} is {master} in the power netlist and {instances[name][0]} in the netlist")
            continue
        expected = supplies.get(master)
        if not expected:
            fault(f"{master} has no supply pins in the LEF files")
            continue
        for pin, use in expected.items():
            net = pins.get(pin)
            want = "VDD" if use == "POWER" else "VSS"
            if net != want:
                fault(f"{name}/{pin} ({use}) is on {net}, not {want}")
            else:
                supply_pins += 1
        signals = {pin: net for pin, net in pins.items() if pin not in expected}
        if signals != instances[name][1]:
            fault(f"{name} has other signal connections in the power netlist")

    scan_flops = sum(1 for master, pins in instances.values() if master.startswith("sg13g2_sdfrbpq_"))
    print(f"check_netlist: {len(instances)} instances, {fillers} fillers left out of {len(components)} DEF components")
    print(f"check_netlist: {len(ports)} signal ports, {len(power_ports)} ports with supplies, "
          f"{supply_pins} supply pins on VDD and VSS, {scan_flops} scan flip-flops")
    if faults:
        print(f"FAIL netlist: {len(faults)} faults")
        return 1
    print(f"PASS netlist: {args.netlist} and {args.power} match the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
