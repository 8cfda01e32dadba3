#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : scan chain order against the netlist
# ===========================================================================

import argparse
import re
import sys

SCAN_MASTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_")
LOCKUP_MASTER = "sg13g2_dllrq_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")


def plain(name):
    """Instance or net name without escapes, as odb and the netlist differ."""
    return name.replace("\\", "").strip()


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as text:
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            chain, position, instance, master, clock = line.split()[:5]
            chains.setdefault(int(chain), []).append(
                (int(position), plain(instance), master, clock))
    for chain, members in chains.items():
        positions = [member[0] for member in members]
        if positions != list(range(len(members))):
            raise SystemExit(f"scan_chains: chain {chain} positions are not 0 to {len(members) - 1}")
    return [[member[1:] for member in chains[chain]] for chain in sorted(chains)]


def read_netlist(path):
    with open(path) as text:
        body = text.read()
    instances = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "input", "output", "wire", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            drivers.setdefault(plain(match.group(1)), []).append(("assign", plain(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body_pins = match.groups()
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body_pins) if net}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))
    match = re.search(r"output\s+\[(\d+):0\]\s+scan_out\s*;", body)
    width = int(match.group(1)) + 1 if match else 0
    return instances, drivers, width


# ---------------------------------------------------------------------------
# Trace from each scan output back to its scan input
# ---------------------------------------------------------------------------

def trace(index, instances, drivers):
    """Returns the chain from scan_in to scan_out, or raises with the place it stops."""
    net = f"scan_out[{index}]"
    order = []
    seen = set()
    inversions = 0
    while True:
        if net == f"scan_in[{index}]":
            if inversions % 2:
                raise ValueError(f"inverts between scan_in[{index}] and {order[-1][0]}")
            return list(reversed(order))
        if net.startswith("scan_in["):
            raise ValueError(f"reaches {net} instead of scan_in[{index}]")
        if net in seen:
            raise ValueError(f"loops back to net {net}")
        seen.add(net)
        sources = drivers.get(net, [])
        if not sources:
            raise ValueError(f"net {net} is driven by no cell output")
        if len(sources) > 1:
            raise ValueError(f"net {net} has {len(sources)} drivers")
        driver = sources[0]
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        master, pins = instances[name]
        if PASS_THROUGH.match(master):
            net = pins.get("A", "")
            continue
        if INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
            continue
        if inversions % 2:
            raise ValueError(f"inverts between {name} and {order[-1][0] if order else 'the port'}")
        if master.startswith(SCAN_MASTERS) and pin == "Q":
            order.append((name, master))
            net = pins.get("SCD", "")
        elif master == LOCKUP_MASTER and pin == "Q":
            order.append((name, master))
            net = pins.get("D", "")
        else:
            raise ValueError(f"net {net} is driven by {master} {name} pin {pin}")
        if not net:
            raise ValueError(f"{master} {name} has its scan input open")


def compare(index, expected, traced):
    faults = []
    names = [member[0] for member in expected]
    found = [member[0] for member in traced]
    for position, (want, got) in enumerate(zip(names, found)):
        if want != got:
            faults.append(f"chain {index} position {position}: netlist has {got}, "
                          f"scan_chains.txt has {want}")
            break
    if len(names) != len(found):
        faults.append(f"chain {index}: netlist has {len(found)} cells, scan_chains.txt has {len(names)}")
    return faults


# ---------------------------------------------------------------------------
# Testbench include
# ---------------------------------------------------------------------------

# The lockup latch is open while pclk is low and closes on the edge at which
# the clk flop behind it samples, so it holds the last pclk flop's bit for
# half a cycle and adds no stage.
def write_include(path, chains):
    lengths = []
    lines = []
    for index, members in enumerate(chains):
        stage = 0
        for name, master, clock in members:
            if master == LOCKUP_MASTER:
                continue
            lines.append(f"    check_flop({index}, {stage}, dut.\\{name} .Q, cycle);")
            stage += 1
        lengths.append(stage)
    with open(path, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write("localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};\n\n")
        out.write("task automatic probe_flops(input int cycle);\n")
        out.write("\n".join(lines) + "\n")
        out.write("endtask\n")
    return lengths


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    lengths = write_include(args.include, chains)
    instances, drivers, width = read_netlist(args.netlist)

    faults = []
    if width != len(chains):
        faults.append(f"netlist has {width} scan outputs, scan_chains.txt has {len(chains)} chains")
    for index, expected in enumerate(chains):
        try:
            traced = trace(index, instances, drivers)
        except ValueError as stop:
            faults.append(f"chain {index}: trace from scan_out[{index}] {stop}")
            continue
        chain_faults = compare(index, expected, traced)
        faults += chain_faults
        if not chain_faults:
            print(f"scan_chains: chain {index}, {lengths[index]} flops, "
                  f"{len(traced)} cells, order as in scan_chains.txt")

    scan_flops = {name for name, (master, pins) in instances.items() if master.startswith(SCAN_MASTERS)}
    listed = {member[0] for members in chains for member in members}
    for name in sorted(scan_flops - listed)[:10]:
        faults.append(f"scan flop {name} is on no chain of scan_chains.txt")
    for name in sorted(listed - set(instances))[:10]:
        faults.append(f"{name} of scan_chains.txt is not in the netlist")

    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        return 1
    print(f"scan_chains: {len(chains)} chains, {len(scan_flops)} scan flops, all traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
