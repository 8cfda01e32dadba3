#!/usr/bin/env python3
# ===========================================================================
# eco1_patch.py : ECO 1 patch mapped onto the spare cells
# ===========================================================================
#
# usage: eco1_patch.py BASE_SYNTH PATCHED_SYNTH LAYOUT_NETLIST LAYOUT_DEF
#                      SPARES_CSV LIBERTY MAP_CSV EDITS_TCL [SLACKS]
# Without SLACKS it writes the join candidates to EDITS_TCL.candidates,
# whose setup slack flow/eco1_slack.tcl then measures in the release.

import collections
import csv
import hashlib
import random
import re
import sys

(base_synth, patched_synth, layout_netlist, layout_def, spares_csv,
 liberty, map_csv, edits_tcl) = sys.argv[1:9]

WIDTH = 4096
MASK = (1 << WIDTH) - 1
FANOUT_LIMIT = 8

# ---------------------------------------------------------------------------
# Cell functions from the kit's Liberty
# ---------------------------------------------------------------------------

functions = {}
text = open(liberty).read()
cell_starts = [(match.start(), match.group(1))
               for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
for index, (start, cell) in enumerate(cell_starts):
    end = cell_starts[index + 1][0] if index + 1 < len(cell_starts) else len(text)
    body = text[start:end]
    for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
        pin, pin_body = pin_match.groups()
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
        if function and re.search(r'direction\s*:\s*"?output', pin_body):
            expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")


def sequential(master):
    return master.startswith("RM_") or bool(re.match(r"sg13g2_(s?df|s?dl[hlr]|dll|s?lgcp)", master))


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        for master, name, body in re.findall(
                r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", " ".join(body.split())):
                pins[pin] = net.replace("\\", "").replace(" ", "")
            self.cells[name.replace("\\", "")] = (master, pins)
        self.assigns = dict((left.replace("\\", "").replace(" ", ""), right.replace("\\", "").replace(" ", ""))
                            for left, right in re.findall(r"\n\s*assign\s+(.*?)\s*=\s*(.*?);", text))
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = set(functions.get(master, {}))
            if sequential(master):
                outputs |= {"Q", "Q_N"}
            if master.startswith("RM_"):
                outputs = {pin for pin in pins if "DOUT" in pin}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def register(self, name):
        found = [cell for cell in self.cells if cell.split("$")[0] == name and sequential(self.cells[cell][0])]
        if len(found) != 1:
            sys.exit(f"eco1_patch: register {name} found {len(found)} times")
        return found[0]

    def registers(self):
        return {cell.split("$")[0] for cell, (master, pins) in self.cells.items()
                if sequential(master) and not master.startswith("RM_") and "lgcp" not in master
                and not cell.startswith("spare_")}

    def combinational(self, net):
        if net not in self.driver:
            return False
        master = self.cells[self.driver[net][0]][0]
        return master in functions and not sequential(master)


class Simulation:
    """Bit-parallel values of every net, from random register and port values
    drawn from each net's name, so that two netlists agree on their sources."""

    def __init__(self, netlist, seed, fixed):
        self.netlist = netlist
        self.seed = seed
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.fixed = fixed

    def __call__(self, net):
        values = self.values
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
            elif top in self.fixed:
                values[top] = self.fixed[top] & MASK
            elif top in self.netlist.assigns:
                source = self.netlist.assigns[top]
                if source in values:
                    values[top] = values[source]
                else:
                    stack.append(source)
            elif self.netlist.combinational(top):
                name, pin = self.netlist.driver[top]
                master, pins = self.netlist.cells[name]
                inputs = {p: n for p, n in pins.items() if p not in functions[master]}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[top] = eval(functions[master][pin], {}, {p: values[n] for p, n in inputs.items()}) & MASK
            else:
                digest = hashlib.sha256(f"{self.seed}:{top}".encode()).digest()
                values[top] = random.Random(int.from_bytes(digest[:8], "little")).getrandbits(WIDTH)
        return values[net]


def ones(value):
    return bin(value).count("1")


base = Netlist(base_synth)
patched = Netlist(patched_synth)
layout = Netlist(layout_netlist)

# ---------------------------------------------------------------------------
# Places
# ---------------------------------------------------------------------------

places = {}
with open(layout_def) as def_file:
    inside = False
    for line in def_file:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

spares = collections.defaultdict(lambda: collections.defaultdict(list))
with open(spares_csv) as spare_file:
    for row in csv.DictReader(line for line in spare_file if not line.startswith("#")):
        spares[row["group"]][row["kind"]].append(row["name"])


def middle(group):
    cells = [name for kinds in spares[group].values() for name in kinds]
    return (sum(places[name][0] for name in cells) / len(cells),
            sum(places[name][1] for name in cells) / len(cells))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_place(net):
    name = layout.driver[net][0]
    return places.get(name, (0.0, 0.0))


# ---------------------------------------------------------------------------
# Changed registers
# ---------------------------------------------------------------------------

added = sorted(patched.registers() - base.registers())
removed = sorted(base.registers() - patched.registers())
print(f"eco1_patch: {len(added)} registers added, {len(removed)} removed")
for name in added:
    print(f"  {name}")
expected = ["u_acc_arb.inc_bank_conflicts", "u_regs.bank_conflict"] + \
           [f"u_regs.counter[{bit}]" for bit in range(112, 128)]
if removed or sorted(expected) != added:
    sys.exit("eco1_patch: the patched netlist does not add exactly the event and counter registers")


def cone(netlist, net, leaves, cells, seen):
    if net in seen:
        return
    seen.add(net)
    if netlist.combinational(net):
        name, pin = netlist.driver[net]
        cells.append(net)
        master, pins = netlist.cells[name]
        for input_pin, input_net in pins.items():
            if input_pin not in functions[master]:
                cone(netlist, input_net, leaves, cells, seen)
    else:
        leaves.append(net)


# ---------------------------------------------------------------------------
# Event: existing nets inside the arbiter's cone
# ---------------------------------------------------------------------------

# The cone of the first event register is simulated in the patched netlist
# and every net of the layout that its leaf registers reach is compared
# with each net of the cone.
event_register = patched.register("u_acc_arb.inc_bank_conflicts")
event_input = patched.cells[event_register][1]["D"]
leaves, cells = [], []
cone(patched, event_input, leaves, cells, set())
rng = random.Random(11)
patched_fixed, layout_fixed = {}, {}
for net in leaves:
    if net not in patched.driver:
        sys.exit(f"eco1_patch: event cone leaf {net} is not a register")
    register = patched.driver[net][0].split("$")[0]
    value = rng.getrandbits(WIDTH)
    patched_fixed[net] = value
    layout_fixed[layout.cells[layout.register(register)][1]["Q"]] = value
patched_values = Simulation(patched, 1, patched_fixed)
layout_values = Simulation(layout, 2, layout_fixed)

reached = set()
front = list(layout_fixed)
for depth in range(12):
    following = []
    for net in front:
        for name, pin in layout.loads[net]:
            master, pins = layout.cells[name]
            if master in functions and not sequential(master):
                for output in functions[master]:
                    if pins.get(output) and pins[output] not in reached:
                        reached.add(pins[output])
                        following.append(pins[output])
    front = following
by_value = collections.defaultdict(list)
for net in reached:
    by_value[layout_values(net)].append(net)

top_name, _ = patched.driver[event_input]
top_master, top_pins = patched.cells[top_name]
if not top_master.startswith("sg13g2_or2"):
    sys.exit(f"eco1_patch: the event cone ends in {top_master}, which the recipe does not map")
bank_terms = [top_pins["A"], top_pins["B"]]
# The event register takes the general group nearest the cone's registers.
leaf_places = [places[layout.driver[net][0]] for net in layout_fixed]
cone_place = (sum(x for x, y in leaf_places) / len(leaf_places), sum(y for x, y in leaf_places) / len(leaf_places))
general = [group for group in spares if "or2" in spares[group] and "sdfrbpq" in spares[group]
           and "buf" in spares[group] and group.startswith(("grid", "sweep", "formatter", "regs", "apb"))]
event_group = min(general, key=lambda group: (distance(middle(group), cone_place), group))
event_place = middle(event_group)
print(f"eco1_patch: event cone registers about {cone_place[0]:.0f}, {cone_place[1]:.0f} um, "
      f"event register in group {event_group}")
bank_nets = []
for term in bank_terms:
    candidates = [net for net in by_value.get(patched_values(term), [])
                  if len(layout.loads[net]) < FANOUT_LIMIT]
    if not candidates:
        sys.exit(f"eco1_patch: no layout net equals the bank term {term} (E6)")
    candidates.sort(key=lambda net: (distance(net_place(net), event_place), net))
    bank_nets.append(candidates[0])
    print(f"eco1_patch: bank term {term} ({ones(patched_values(term))} of {WIDTH} patterns) "
          f"is {candidates[0]} of the layout, among {len(candidates)} equal nets")

# ---------------------------------------------------------------------------
# Clear, access and the counter address in the layout
# ---------------------------------------------------------------------------

def q_net(register):
    return layout.cells[layout.register(register)][1]["Q"]


# Addresses near the counter slots and the clear register, so that the
# decodes come true often enough to tell them apart.
address_bits = [0] * 12
bases = [0x11C, 0x008, 0x100, 0x104, 0x118, 0x120, 0x000, 0x11D, 0x01C, 0x31C]
for pattern in range(WIDTH):
    address = rng.choice(bases)
    for bit in range(12):
        if rng.random() < 0.08:
            address ^= 1 << bit
    for bit in range(12):
        if address >> bit & 1:
            address_bits[bit] |= 1 << pattern
fixed = {q_net(f"u_apb_if.addr_held[{bit}]"): address_bits[bit] for bit in range(12)}
values = Simulation(layout, 3, fixed)


def decode(value, low, high):
    result = MASK
    for bit in range(low, high + 1):
        result &= address_bits[bit] if value >> (bit - low) & 1 else ~address_bits[bit] & MASK
    return result


# The flag register resets to 1 and holds its complement.
flag_register = layout.register("u_apb_if.flag")
flag_low = layout.cells[flag_register][1]["Q"]
access = values(flag_low) & values(q_net("u_apb_if.u_req_sync.stage2")) & ~values(q_net("u_apb_if.ack")) & MASK
clear = access & values(q_net("u_apb_if.write_held")) & decode(0x008, 0, 11) & values(q_net("u_apb_if.wdata_held[0]"))
region_low = decode(0x08, 5, 11) & decode(0, 0, 1)

every = collections.defaultdict(list)
for net in list(layout.driver):
    every[values(net)].append(net)


def find(value, place, what, fanout_needed=1):
    candidates = [net for net in every.get(value, [])
                  if len(layout.loads[net]) + fanout_needed <= FANOUT_LIMIT]
    if not candidates:
        sys.exit(f"eco1_patch: no layout net with free fanout equals {what}")
    candidates.sort(key=lambda net: (distance(net_place(net), place), net))
    return candidates[0]


counter_groups = ["counter3", "counter4"]
join_groups = ["counter1", "counter2"]
address_group = "apb1"
counter_place = middle(counter_groups[0])
join_place = middle(join_groups[0])

# The clear is taken from a net of its tree with room for two loads, of
# either polarity, near the counter. The one with the most setup slack in
# the release is taken, since the release's counters meet the crossing's
# bound with only 0.3 ns to spare and a load near the tree's root would
# slow them all.
clear_candidates = [(net, "high") for net in every.get(clear, []) if len(layout.loads[net]) + 2 <= FANOUT_LIMIT]
clear_candidates += [(net, "low") for net in every.get(~clear & MASK, [])
                     if len(layout.loads[net]) + 2 <= FANOUT_LIMIT]
clear_candidates = [(net, polarity) for net, polarity in clear_candidates
                    if distance(net_place(net), counter_place) < 250.0]
if not clear_candidates:
    sys.exit("eco1_patch: no net of the counter clear with free fanout near the counter")

# The read data paths start at the APB side's held address, north of the
# macro row, and end at the read data register within the crossing's bound
# of 6.4 ns, which the release meets with 0.3 to 0.6 ns to spare. A load on
# a long net of those paths slows them. The slot select is therefore built
# beside the counter from decodes that the release already carries south,
# and only address bits 4 and 2 are decoded north, beside their registers,
# and cross the row once, buffered.
south_decodes = {
    "bits 11 to 8": (decode(0x1, 8, 11), True),
    "bits 7 to 5": (decode(0x0, 5, 7), False),
    "bits 1 to 0": (decode(0x0, 0, 1), True),
    "bit 3": (address_bits[3], True),
}
literals = {}
for what, (value, positive) in south_decodes.items():
    target = value if positive else ~value & MASK
    literals[what] = find(target, join_place, f"the decode of address {what}")
# Of the nets that carry address bits 4 and 2 near their registers, the
# one that already drives the most pins is tapped, as one more pin slows
# it least.
address_nets = {}
for bit in (4, 2):
    nearby = [net for net in every.get(address_bits[bit], [])
              if len(layout.loads[net]) < FANOUT_LIMIT
              and distance(net_place(net), middle(address_group)) < 200.0]
    if not nearby:
        sys.exit(f"eco1_patch: no net of address bit {bit} with free fanout near group {address_group}")
    address_nets[bit] = max(nearby, key=lambda net: (len(layout.loads[net]), net))
print(f"eco1_patch: address decodes "
      + ", ".join(f"{what} {net}" for what, net in literals.items()))

# ---------------------------------------------------------------------------
# Read data
# ---------------------------------------------------------------------------

# The read data of slot 7 is 0 in release 1.2, so a term that is true only
# while slot 7 is read joins the read data by an XOR, whichever polarity
# the joined net carries. The join is made inside the register unit's read
# multiplexer, beside the counter, before the buffers that carry the read
# data across the macro row. The read data register's load condition stays
# as it is.
forced = dict(fixed)
forced[flag_low] = MASK
forced[q_net("u_apb_if.u_req_sync.stage2")] = MASK
forced[q_net("u_apb_if.ack")] = 0
access_values = Simulation(layout, 3, forced)


def read_cone(net, depth, cone_nets):
    if depth < 0 or not layout.combinational(net):
        return
    name, pin = layout.driver[net]
    master, pins = layout.cells[name]
    for input_pin, input_net in pins.items():
        if input_pin not in functions[master] and input_net not in cone_nets:
            cone_nets[input_net] = (name, input_pin)
            read_cone(input_net, depth - 1, cone_nets)


# A net qualifies when the read data register's next state, with that net
# inverted by the term, equals the patched one in every pattern. The term
# is the slot select and count, or that and the access. Of the nets near
# the counter that qualify, the one with the most setup slack in the
# release is taken, since the join lengthens the paths through it.
select_values = decode(0x11C, 0, 11)
count_values = rng.getrandbits(WIDTH)
join_reach = 500.0

# The detour to the join cell and back costs about 1.5 ns a millimetre on
# the read multiplexer's small drivers, as the ECO runs measured. A net
# that the term must clear takes a nor2b, one that it must set an or2, and
# either an xor2, which is the slowest of the three.
DETOUR_NS_PER_UM = 0.0015
JOIN_DELAY_NS = {"nor2b": 0.35, "or2": 0.35, "xor2": 0.6}
joins = []
candidate_names = []
for bit in range(16):
    register = layout.register(f"u_apb_if.rdata_held[{bit}]")
    next_state = layout.cells[register][1]["D"]
    expected = values(next_state) | (access & select_values & count_values)
    cone_nets = {}
    read_cone(next_state, 14, cone_nets)
    candidates = []
    for net, (load, load_pin) in sorted(cone_nets.items()):
        if len(layout.loads[net]) != 1 or not layout.combinational(net):
            continue
        reach = distance(net_place(net), join_place) + distance(places[load], join_place)
        if reach > join_reach:
            continue
        for form, term in (("data", select_values & count_values),
                           ("access", access & select_values & count_values)):
            found = False
            for kind, joined_value in (("nor2b", values(net) & ~term & MASK), ("or2", values(net) | term),
                                       ("xor2", values(net) ^ term)):
                joined = Simulation(layout, 3, dict(fixed, **{net: joined_value}))
                if joined(next_state) == expected:
                    candidates.append((net, load, load_pin, form, reach, kind))
                    found = True
            if found:
                break
    if not candidates:
        sys.exit(f"eco1_patch: no net of read bit {bit} near the counter takes the join")
    joins.append(candidates)
    candidate_names += [candidate[0] for candidate in candidates]

candidate_names += [net for net, polarity in clear_candidates]
if len(sys.argv) < 10:
    with open(edits_tcl + ".candidates", "w") as out:
        out.write("\n".join(sorted(set(candidate_names))) + "\n")
    print(f"eco1_patch: {len(set(candidate_names))} join candidates written, slack needed")
    sys.exit(0)

slacks = {}
with open(sys.argv[9]) as slack_file:
    for line in slack_file:
        name, slack = line.split()
        slacks[name] = float(slack)
room = {kind: sum(len(spares[group][kind]) for group in join_groups) for kind in JOIN_DELAY_NS}
room["nor2b"] -= 3
chosen = {}
order = sorted(range(16), key=lambda bit: max(slacks[candidate[0]] for candidate in joins[bit]))
for bit in order:
    usable = [candidate for candidate in joins[bit] if room[candidate[5]] > 0]
    best = max(usable, key=lambda candidate: (slacks[candidate[0]] - JOIN_DELAY_NS[candidate[5]]
                                              - DETOUR_NS_PER_UM * candidate[4], -candidate[4]))
    room[best[5]] -= 1
    chosen[bit] = best
    print(f"eco1_patch: read bit {bit} joins at {best[0]} ({best[3]}) by {best[5]}, {best[4]:.0f} um from the "
          f"counter, slack {slacks[best[0]]:.3f} ns in the release, best of {len(joins[bit])}")
joins = [chosen[bit] for bit in range(16)]
clear_net, clear_polarity = max(clear_candidates, key=lambda candidate: (slacks[candidate[0]], candidate[0]))
print(f"eco1_patch: clear from {clear_net} ({clear_polarity}), slack {slacks[clear_net]:.3f} ns in the release")
not_access_net = None
if any(join[3] == "access" for join in joins):
    not_access_net = find(~access & MASK, join_place, "the complement of the register access",
                          sum(join[3] == "access" for join in joins))

# ---------------------------------------------------------------------------
# Reset branches
# ---------------------------------------------------------------------------

# Existing nets of the core reset tree with free fanout, nearest first,
# each taking as many spare flip-flops as it has room for.
reset_register = layout.register("u_regs.counter[0]")
reset_net = layout.cells[reset_register][1]["RESET_B"]
root = reset_net
while True:
    name, pin = layout.driver[root]
    master, pins = layout.cells[name]
    if re.match(r"sg13g2_(buf|inv)_", master):
        root = pins["A"]
        continue
    break
tree = []
front = [root]
inverted = {root: 0}
while front:
    following = []
    for net in front:
        tree.append(net)
        for name, pin in layout.loads[net]:
            master, pins = layout.cells[name]
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                output = pins.get("X") or pins.get("Y")
                inverted[output] = inverted[net] ^ ("inv" in master)
                following.append(output)
    front = following
free_fanout = {net: FANOUT_LIMIT - len(layout.loads[net]) for net in tree
               if inverted[net] == 0 and net != root}


def reset_branch(place):
    ranked = sorted((distance(net_place(net), place), net) for net, free in free_fanout.items() if free > 0)
    if not ranked:
        sys.exit("eco1_patch: the core reset tree has no free fanout left")
    net = ranked[0][1]
    free_fanout[net] -= 1
    return net


# ---------------------------------------------------------------------------
# Mapping onto the spare cells
# ---------------------------------------------------------------------------

rows = []
edits = []
used = set()


def take(group, kind):
    for name in spares[group][kind]:
        if name not in used:
            used.add(name)
            return name
    sys.exit(f"eco1_patch: group {group} has no free {kind}")


def place_cell(function, group, kind, connections):
    name = take(group, kind)
    for pin, net in connections.items():
        edits.append(("connect", name, pin, net))
        rows.append((function, name, group, pin, net))
    return name


def new_net(name):
    edits.append(("net", name))
    return name


# event register beside the arbiter
event_d = new_net("eco1_event_d")
place_cell("event, either bank", event_group, "or2", {"A": bank_nets[0], "B": bank_nets[1], "X": event_d})
event_flop = take(event_group, "sdfrbpq")
event_q = layout.cells[event_flop][1]["Q"]
for pin, net in (("D", event_d), ("RESET_B", reset_branch(event_place))):
    edits.append(("connect", event_flop, pin, net))
    rows.append(("event register", event_flop, event_group, pin, net))

# repeated wire west along the grid row below the north band
counter_place = middle("counter3")
row_groups = [group for group in spares if group.startswith("grid")
              and abs(middle(group)[1] - event_place[1]) < 20.0
              and counter_place[0] + 60.0 < middle(group)[0] < event_place[0] - 60.0]
row_groups.sort(key=lambda group: -middle(group)[0])
# The second event register is a flip-flop of a join group, on the same
# clock leaves as the counter, so that the enable's short path holds.
second_group = join_groups[0]
wire = event_q
for index, group in enumerate(row_groups):
    output = new_net(f"eco1_event_wire_{index + 1}")
    place_cell(f"event wire repeater {index + 1}", group, "buf", {"A": wire, "X": output})
    wire = output
second_flop = take(second_group, "sdfrbpq")
second_q = layout.cells[second_flop][1]["Q"]
for pin, net in (("D", wire), ("RESET_B", reset_branch(middle(second_group)))):
    edits.append(("connect", second_flop, pin, net))
    rows.append(("second event register", second_flop, second_group, pin, net))

# counter bits: eight in each counter group
bits = []
for bit in range(16):
    group = counter_groups[bit // 8]
    flop = take(group, "sdfrbpq")
    bits.append((group, flop, layout.cells[flop][1]["Q"]))

# all-ones detect and enable
nibble_nets = []
for nibble in range(4):
    group = counter_groups[nibble // 2]
    output = new_net(f"eco1_count_nibble_{nibble}")
    place_cell(f"all-ones detect, bits {4 * nibble} to {4 * nibble + 3}", group, "nand4",
               dict(zip("ABCD", [bits[4 * nibble + k][2] for k in range(4)]), Y=output))
    nibble_nets.append(output)
all_ones = new_net("eco1_count_all_ones")
place_cell("all-ones detect", counter_groups[0], "nor4", dict(zip("ABCD", nibble_nets), Y=all_ones))
enable = new_net("eco1_count_enable")
place_cell("enable, event and not saturated", counter_groups[0], "nor2b",
           {"A": all_ones, "B_N": second_q, "Y": enable})

# clear branches, one in each counter group
clear_branch = {}
for group in counter_groups:
    branch = new_net(f"eco1_clear_{group}")
    if clear_polarity == "high":
        middle_net = new_net(f"eco1_clear_{group}_n")
        place_cell("clear branch", group, "inv", {"A": clear_net, "Y": middle_net})
        place_cell("clear branch", group, "inv", {"A": middle_net, "Y": branch})
    else:
        place_cell("clear branch", group, "inv", {"A": clear_net, "Y": branch})
    clear_branch[group] = branch

# ripple incrementer with clear
carry = enable
for bit, (group, flop, q) in enumerate(bits):
    total = new_net(f"eco1_count_sum_{bit}")
    place_cell(f"sum bit {bit}", group, "xor2", {"A": q, "B": carry, "X": total})
    if bit < 15:
        following = new_net(f"eco1_count_carry_{bit + 1}")
        place_cell(f"carry {bit + 1}", group, "and2", {"A": carry, "B": q, "X": following})
        carry = following
    next_state = new_net(f"eco1_count_next_{bit}")
    place_cell(f"clear bit {bit}", group, "nor2b",
               {"A": clear_branch[group], "B_N": total, "Y": next_state})
    for pin, net in (("D", next_state), ("RESET_B", reset_branch(places[flop]))):
        edits.append(("connect", flop, pin, net))
        rows.append((f"counter bit {bit}", flop, group, pin, net))

# read select of slot 7 (0x11C), in two branches of eight
north_pair = new_net("eco1_read_bits_4_2_n")
place_cell("read select, address bits 4 and 2", address_group, "nand2",
           {"A": address_nets[4], "B": address_nets[2], "Y": north_pair})
south_pair = new_net("eco1_read_bits_4_2_buffered_n")
place_cell("read select, address bits 4 and 2", address_group, "buf", {"A": north_pair, "X": south_pair})
ones = new_net("eco1_read_select_ones")
place_cell("read select, bits 11 to 8, 3, 1 and 0", join_groups[0], "and3",
           {"A": literals["bits 11 to 8"], "B": literals["bits 1 to 0"], "C": literals["bit 3"], "X": ones})
partial = new_net("eco1_read_select_partial")
place_cell("read select, bits 7 to 5", join_groups[0], "nor2b",
           {"A": literals["bits 7 to 5"], "B_N": ones, "Y": partial})
select_branches = []
for branch in range(2):
    output = new_net(f"eco1_read_select_{branch}")
    place_cell("read select branch", join_groups[branch], "nor2b",
               {"A": south_pair, "B_N": partial, "Y": output})
    select_branches.append(output)

# read bits joined to the read data, each in the nearer join group with
# cells left, the bits with the longest way first
assigned = {}
room = {(group, kind): len([name for name in spares[group][kind] if name not in used])
        for group in join_groups for kind in JOIN_DELAY_NS}
for bit in sorted(range(16), key=lambda bit: -joins[bit][4]):
    net, load, kind = joins[bit][0], joins[bit][1], joins[bit][5]
    ranked = sorted(join_groups, key=lambda group: distance(net_place(net), middle(group))
                    + distance(places[load], middle(group)))
    assigned[bit] = next(group for group in ranked if room[(group, kind)] > 0)
    room[(assigned[bit], kind)] -= 1
for bit, (group, flop, q) in enumerate(bits):
    old_net, load, load_pin, form, reach, kind = joins[bit]
    join_group = assigned[bit]
    term = new_net(f"eco1_read_term_{bit}")
    place_cell(f"read bit {bit}, slot select", join_group, "and2",
               {"A": select_branches[join_groups.index(join_group)], "B": q, "X": term})
    if form == "access":
        qualified = new_net(f"eco1_read_access_{bit}")
        place_cell(f"read bit {bit}, access", join_group, "nor2b",
                   {"A": not_access_net, "B_N": term, "Y": qualified})
        term = qualified
    output = new_net(f"eco1_read_{bit}")
    if kind == "nor2b":
        place_cell(f"read bit {bit}, join", join_group, kind, {"A": term, "B_N": old_net, "Y": output})
    else:
        place_cell(f"read bit {bit}, join", join_group, kind, {"A": old_net, "B": term, "X": output})
    edits.append(("connect", load, load_pin, output))
    rows.append((f"read bit {bit}, read data", load, "", load_pin, output))

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

with open(map_csv, "w") as out:
    out.write("# pfl_linker_eco1_map.csv : ECO 1 on the spare cells, written by scripts/eco1_patch.py\n")
    table = csv.writer(out, lineterminator="\n")
    table.writerow(["function", "instance", "group", "pin", "net"])
    table.writerows(rows)

with open(edits_tcl, "w") as out:
    out.write("# eco1_edits.tcl : connections of ECO 1, written by scripts/eco1_patch.py\n")
    for edit in edits:
        out.write(" ".join(["eco1_" + edit[0]] + ["{" + word + "}" for word in edit[1:]]) + "\n")

spare_cells = sorted(used)
print(f"eco1_patch: {len(spare_cells)} spare cells used in "
      f"{len({group for group in spares for kinds in spares[group].values() for name in kinds if name in used})} groups, "
      f"{sum(1 for edit in edits if edit[0] == 'net')} new nets, {len(rows)} connections")
