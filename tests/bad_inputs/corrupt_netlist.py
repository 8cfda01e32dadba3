#!/usr/bin/env python3
# ===========================================================================
# corrupt_netlist.py : netlist with one instance or scan link changed
# ===========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", re.S)
SCAN_IN = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")
LOCKUP_MASTER = "sg13g2_dllrq_1"
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")


def plain(name):
    return name.replace("\\", "").strip()


def instance_of(statement):
    match = INSTANCE.match(statement)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        return None
    return match.group(1), plain(match.group(2))


def chain_members(path, chain):
    members = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and int(words[0]) == chain:
                members.append((int(words[1]), plain(words[2]), words[3]))
    return [name for position, name, master in sorted(members) if master != LOCKUP_MASTER]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-instance", action="store_true",
                        help="remove the first logic cell")
    parser.add_argument("--swap-scan", metavar="CHAINS",
                        help="swap the scan inputs of the second and fourth flop of chain 0")
    parser.add_argument("--swap-master", nargs=2, metavar=("FROM", "TO"),
                        help="give the first instance of cell FROM the cell TO, with the same pins")
    args = parser.parse_args()

    with open(args.source) as text:
        statements = text.read().split(";")

    if args.drop_instance:
        for index, statement in enumerate(statements):
            found = instance_of(statement)
            if found and found[0].startswith("sg13g2_") and not PHYSICAL_ONLY.match(found[0]):
                del statements[index]
                change = f"{found[0]} {found[1]} removed"
                break
        else:
            sys.exit(f"corrupt_netlist: no logic cell in {args.source}")
    elif args.swap_scan:
        flops = chain_members(args.swap_scan, 0)
        if len(flops) < 4:
            sys.exit(f"corrupt_netlist: chain 0 of {args.swap_scan} has {len(flops)} flops")
        wanted = {flops[1]: None, flops[3]: None}
        for index, statement in enumerate(statements):
            found = instance_of(statement)
            if found and found[1] in wanted:
                wanted[found[1]] = index
        if None in wanted.values():
            sys.exit(f"corrupt_netlist: {[name for name, index in wanted.items() if index is None]}"
                     f" not in {args.source}")
        first, second = wanted.values()
        nets = [SCAN_IN.search(statements[index]) for index in (first, second)]
        if None in nets:
            sys.exit("corrupt_netlist: a flop of chain 0 has no SCD connection")
        for index, own, other in ((first, nets[0], nets[1]), (second, nets[1], nets[0])):
            statement = statements[index]
            statements[index] = statement[:own.start()] + other.group(0) + statement[own.end():]
        change = f"scan inputs of {flops[1]} and {flops[3]} swapped"
    elif args.swap_master:
        source, target = args.swap_master
        for index, statement in enumerate(statements):
            found = instance_of(statement)
            if found and found[0] == source:
                statements[index] = statement.replace(source, target, 1)
                change = f"{found[1]} made {target} from {source}"
                break
        else:
            sys.exit(f"corrupt_netlist: no {source} in {args.source}")
    else:
        sys.exit("corrupt_netlist: give --drop-instance, --swap-scan or --swap-master")

    with open(args.target, "w") as out:
        out.write(";".join(statements))
    print(f"corrupt_netlist: {change}")


if __name__ == "__main__":
    main()
