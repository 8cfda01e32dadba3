#!/usr/bin/env python3
# ===========================================================================
# pfl_schedule.py : schedule model of the full-event change
# ===========================================================================

import argparse
import math
import random
import sys

# ---------------------------------------------------------------------------
# Constants of the change (design review, section 11)
# ---------------------------------------------------------------------------

BINS         = 16
TRK_SLOTS    = 32
CLU_SLOTS    = 12
P            = 128
LEAVE_FIRST  = 96
LEAVE_LAST   = 223

PLAN = {
    "LOAD_FIRST":  71,   # first cluster read, after the last cluster write
    "LOAD_DELAY":  2,    # last read of a bin to the bin complete in its registers
    "ISSUE_FIRST": 75,   # first issue, after the last track write
    "A":           10,   # issue to the link at the arbiter
    "LANE":        9,    # issue to the lane result
    "C":           9,    # issue to the charged candidate at the formatter
    "CLOSE":       2,    # last lane result of bins b-1 to b+1 to the closure of bin b
    "READ":        4,    # partial read to the entry finished
    "UNTOUCHED":   1,    # closure to finished for an entry without a partial sum
    "SLOTS":       7,    # neutral store slots of 12 entries
    "QC":          40,   # charged queue
    "QL":          16,   # link queue of each bank
    "HOLD":        92,   # first cycle in which a bank applies an entry of its event,
                         # or -1 for once the event before has no sum left to read
    "FORWARD":     3,    # update distances served from the sums in flight
    "PICK":        0,    # entry finished to the entry able to leave
    "SEEN":        0,    # cycles before the sweep sees a freed slot or charged entry
}

LINK_KINDS = ("none", "near", "spread", "bank0", "bank1")


# ---------------------------------------------------------------------------
# One event
# ---------------------------------------------------------------------------

class Event:
    def __init__(self, number, tracks, clusters, links):
        self.number = number
        self.start = P * number
        self.tracks = tracks
        self.clusters = clusters
        self.links = links
        self.bin = 0
        self.issued = [0] * BINS
        self.complete = [None] * BINS
        for b in range(BINS):
            if clusters[b] == 0:
                self.complete[b] = -P
        self.started = set()
        self.stream = [None, None]
        self.last_lane = [None] * BINS
        self.pending = {}
        self.last_apply = {}
        self.charged_flight = []
        self.charged = 0
        self.sent = 0
        self.first_issue = None
        self.sweep_end = None
        self.peak_charged = 0

    def total(self):
        return sum(self.tracks) + sum(self.clusters)

    def issue_done(self, b):
        return all(self.issued[x] == self.tracks[x] for x in (b - 1, b, b + 1) if 0 <= x < BINS)


# ---------------------------------------------------------------------------
# Cycle loop
# ---------------------------------------------------------------------------

def run(event_list, plan):
    events = [Event(k, *e) for k, e in enumerate(event_list)]
    store = []
    queues = [[], []]
    arrivals = {}
    last_update = [{}, {}]
    touched = [set(), set()]
    owner = 0
    peak_slots = 0
    waits = {"loader": 0, "store": 0, "charged": 0}

    freed_slots = []
    freed_charged = []

    def slots_used(seen=False):
        used = len(set((entry["event"].number, entry["bin"]) for entry in store))
        if seen:
            used += sum(1 for c in freed_slots if c > y - plan["SEEN"])
        return used

    for y in range(events[-1].start + LEAVE_LAST + 2):

        # loader streams and sweep
        ev = events[owner] if owner < len(events) else None
        previous_end = events[owner - 1].sweep_end if 0 < owner <= len(events) else None
        if ev is not None and y >= ev.start + plan["LOAD_FIRST"] and (previous_end is None or y >= previous_end):
            t = y - ev.start

            for s in (0, 1):
                if ev.stream[s] is None:
                    left = [b for b in range(s, BINS, 2) if ev.clusters[b] and b not in ev.started]
                    if left:
                        b = left[0]
                        ahead = [x for x in range(s, b, 2) if x > ev.bin + 1 and ev.clusters[x]]
                        if b <= ev.bin + 1 or not ahead:
                            ev.stream[s] = [b, math.ceil(ev.clusters[b] / 2)]
                            ev.started.add(b)
                if ev.stream[s] is not None:
                    ev.stream[s][1] -= 1
                    if ev.stream[s][1] == 0:
                        ev.complete[ev.stream[s][0]] = y + plan["LOAD_DELAY"]
                        ev.stream[s] = None

            w = ev.bin
            if w < BINS and ev.issued[w] < ev.tracks[w] and t >= plan["ISSUE_FIRST"]:
                ready = all(ev.complete[x] is not None and ev.complete[x] <= y
                            for x in (w - 1, w, w + 1) if 0 <= x < BINS)
                held = sum(e.charged + len(e.charged_flight) for e in events)
                held += sum(n for c, n in freed_charged if c > y - plan["SEEN"])
                if not ready:
                    waits["loader"] += 1
                elif held + 2 > plan["QC"]:
                    waits["charged"] += 1
                else:
                    if ev.first_issue is None:
                        ev.first_issue = t
                    for slot in (ev.issued[w], ev.issued[w] + 1):
                        if slot < ev.tracks[w]:
                            ev.charged_flight.append(y + plan["C"])
                            ev.last_lane[w] = y + plan["LANE"]
                            target = ev.links[w][slot]
                            if target is not None:
                                arrivals.setdefault(y + plan["A"], []).append((ev, target))
                                ev.pending[target] = ev.pending.get(target, 0) + 1
                    ev.issued[w] = min(ev.tracks[w], ev.issued[w] + 2)

            # one shift a cycle, bin w-1 into the store
            if w >= BINS or ev.issued[w] == ev.tracks[w]:
                leaving = w - 1
                ok = True
                if 0 <= leaving < BINS and ev.clusters[leaving]:
                    if ev.complete[leaving] is None or ev.complete[leaving] > y:
                        ok = False
                        waits["loader"] += 1
                    elif slots_used(True) + 1 > plan["SLOTS"]:
                        ok = False
                        waits["store"] += 1
                if ok:
                    if 0 <= leaving < BINS:
                        for slot in range(ev.clusters[leaving]):
                            store.append({"event": ev, "bin": leaving, "slot": slot, "since": y + 1,
                                          "reads": None, "finished": None})
                    ev.bin += 1
                    if ev.bin == BINS + 1:
                        ev.sweep_end = y + 1
                        owner += 1
            peak_slots = max(peak_slots, slots_used())

        # link queues and banks
        ports = [False, False]
        for ev2, target in arrivals.pop(y, []):
            home = target[1] % 2
            merged = False
            for entry in queues[0] + queues[1]:
                if entry[0] is ev2 and entry[1] == target and entry[3] == y:
                    entry[2] += 1
                    merged = True
            if not merged:
                bank = home if len(queues[home]) < plan["QL"] else 1 - home
                queues[bank].append([ev2, target, 1, y])

        # an event's entries wait for its hold cycle, or for the event before
        # to have no sum left to read
        def released(e):
            if plan["HOLD"] >= 0:
                return y - e.start >= plan["HOLD"]
            if e.number == 0:
                return True
            older = events[e.number - 1]
            if y - older.start > LEAVE_LAST:
                return True
            if older.sweep_end is None:
                return False
            return not any(entry["event"] is older and (entry["reads"] is None or entry["reads"])
                           for entry in store)

        for bank in (0, 1):
            if queues[bank] and released(queues[bank][0][0]):
                ev2, target, count, _ = queues[bank].pop(0)
                key = (ev2.number, target)
                last = last_update[bank].get(key)
                if last is not None and y - last > plan["FORWARD"]:
                    ports[bank] = True
                last_update[bank][key] = y
                touched[bank].add(key)
                ev2.pending[target] -= count
                ev2.last_apply[target] = y

        # neutral store: closure, then one partial read a bank
        store = [entry for entry in store if y - entry["event"].start <= LEAVE_LAST]
        for entry in store:
            if entry["reads"] is not None or entry["since"] > y:
                continue
            ev2, b, slot = entry["event"], entry["bin"], entry["slot"]
            if not ev2.issue_done(b):
                continue
            lanes = [ev2.last_lane[x] for x in (b - 1, b, b + 1) if 0 <= x < BINS and ev2.tracks[x]]
            if lanes and max(lanes) + plan["CLOSE"] > y:
                continue
            if ev2.pending.get((b, slot), 0) or ev2.last_apply.get((b, slot), -P) >= y:
                continue
            entry["reads"] = set(bank for bank in (0, 1) if (ev2.number, (b, slot)) in touched[bank])
            if not entry["reads"]:
                entry["finished"] = y + plan["UNTOUCHED"]
        for bank in (0, 1):
            if ports[bank]:
                continue
            for entry in store:
                if entry["reads"] and bank in entry["reads"]:
                    entry["reads"].discard(bank)
                    if not entry["reads"]:
                        entry["finished"] = y + plan["READ"]
                    break

        # formatter
        full = slots_used() >= plan["SLOTS"]
        for e in events:
            arrived = [x for x in e.charged_flight if x <= y]
            e.charged_flight = [x for x in e.charged_flight if x > y]
            e.charged += len(arrived)
            e.peak_charged = max(e.peak_charged, e.charged)
            if not LEAVE_FIRST <= y - e.start <= LEAVE_LAST:
                continue
            ready = [entry for entry in store if entry["event"] is e
                     and entry["finished"] is not None and entry["finished"] + plan["PICK"] <= y]
            neutrals = min(2, len(ready)) if full else 0
            charged = min(2 - neutrals, e.charged)
            neutrals = min(2 - charged, len(ready))
            e.charged -= charged
            freed_charged.append((y, charged))
            before = slots_used()
            for entry in ready[:neutrals]:
                store.remove(entry)
            freed_slots.extend([y] * (before - slots_used()))
            e.sent += charged + neutrals

    return {"lost": [e.total() - e.sent for e in events],
            "sweep_end": [None if e.sweep_end is None else e.sweep_end - e.start for e in events],
            "first_issue": [e.first_issue for e in events],
            "peak_charged": max(e.peak_charged for e in events),
            "peak_slots": peak_slots, "waits": waits}


# ---------------------------------------------------------------------------
# Events
# ---------------------------------------------------------------------------

# Link targets in the window of each track's bin: none, any, the least used,
# or the least used of one bank's clusters (slot parity), so that both lanes
# of an issue cycle reach two different clusters of that bank.
def make_links(rng, tracks, clusters, kind):
    links = [[None] * tracks[b] for b in range(BINS)]
    if kind == "none":
        return links
    uses = {}
    for b in range(BINS):
        window = [(x, s) for x in (b - 1, b, b + 1) if 0 <= x < BINS for s in range(clusters[x])]
        if kind in ("bank0", "bank1"):
            window = [w for w in window if w[1] % 2 == int(kind[-1])]
        if not window:
            continue
        for i in range(tracks[b]):
            if kind == "near":
                target = rng.choice(window)
            else:
                window.sort(key=lambda w: (uses.get(w, 0), rng.random()))
                target = window[0]
            uses[target] = uses.get(target, 0) + 1
            links[b][i] = target
    return links


def random_counts(rng, total, cap):
    counts = [0] * BINS
    for _ in range(total):
        b = rng.randrange(BINS)
        while counts[b] >= cap:
            b = rng.randrange(BINS)
        counts[b] += 1
    return counts


# clusters packed into the first bins and tracks into the last
def slow_counts(rng):
    clusters = [0] * BINS
    left = 128
    for b in range(BINS):
        take = CLU_SLOTS if rng.random() < 0.8 else rng.randrange(CLU_SLOTS + 1)
        clusters[b] = min(take, left)
        left -= clusters[b]
    tracks = [0] * BINS
    left = 128
    for b in reversed(range(BINS)):
        tracks[b] = min(rng.randrange(TRK_SLOTS + 1), left)
        left -= tracks[b]
    for counts, cap, rest in ((clusters, CLU_SLOTS, 128 - sum(clusters)), (tracks, TRK_SLOTS, 128 - sum(tracks))):
        while rest:
            b = rng.randrange(BINS)
            if counts[b] < cap:
                counts[b] += 1
                rest -= 1
    return tracks, clusters


def evaluate(plan, state):
    event_list = [(t, c, make_links(random.Random(seed), t, c, kind)) for t, c, kind, seed in state]
    result = run(event_list, plan)
    return sum(result["lost"]), result


def mutate(rng, state):
    state = [list(x) for x in state]
    k = rng.randrange(len(state))
    tracks, clusters = list(state[k][0]), list(state[k][1])
    for _ in range(rng.randint(1, 4)):
        counts, cap = (tracks, TRK_SLOTS) if rng.random() < 0.5 else (clusters, CLU_SLOTS)
        src, dst = rng.randrange(BINS), rng.randrange(BINS)
        moved = min(rng.randint(1, 3), counts[src], cap - counts[dst])
        if src != dst and moved > 0:
            counts[src] -= moved
            counts[dst] += moved
    state[k][0], state[k][1] = tracks, clusters
    if rng.random() < 0.1:
        state[k][2] = rng.choice(LINK_KINDS)
    if rng.random() < 0.1:
        state[k][3] = rng.randrange(10 ** 6)
    return [tuple(x) for x in state]


# Simulated annealing over three full events 128 cycles apart, for the most
# candidates lost. Starts alternate between random counts and slow sweeps.
def search(plan, seed, starts, steps):
    rng = random.Random(seed)
    best = (-1, None, None)
    for n in range(starts):
        state = []
        for k in range(3):
            if (n + k) % 2:
                tracks, clusters = slow_counts(rng)
            else:
                tracks, clusters = random_counts(rng, 128, TRK_SLOTS), random_counts(rng, 128, CLU_SLOTS)
            state.append((tracks, clusters, rng.choice(LINK_KINDS), rng.randrange(10 ** 6)))
        value, result = evaluate(plan, state)
        temperature = 2.0
        for _ in range(steps):
            trial = mutate(rng, state)
            trial_value, trial_result = evaluate(plan, trial)
            if trial_value >= value or rng.random() < math.exp((trial_value - value) / temperature):
                state, value, result = trial, trial_value, trial_result
                if value > best[0]:
                    best = (value, state, result)
            temperature = max(0.05, temperature * 0.998)
        if value > best[0]:
            best = (value, state, result)
    return best


# Full events of a fixed shape, each run three times 128 cycles apart
SHAPES = {
    "uniform 8 and 8": ([8] * BINS, [8] * BINS),
    "clusters first, one track in every third bin":
        ([0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 32, 32, 30, 30, 0], [12] * 10 + [8] + [0] * 5),
    "clusters in even bins": ([8] * BINS, [12, 4] * 8),
    "clusters 9 and 7 in turn": ([8] * BINS, [9, 7] * 8),
    "clusters 11 and 5 in turn": ([8] * BINS, [11, 5] * 8),
    "tracks in bins 0 to 3": ([32] * 4 + [0] * 12, [8] * BINS),
    "tracks in bins 12 to 15, clusters in 0 to 10": ([0] * 12 + [32] * 4, [12] * 10 + [8] + [0] * 5),
    "tracks in odd bins": ([0, 16] * 8, [8] * BINS),
}


# Events found by search or by the review, each with the events that run
# before it at the full rate
def review_g1():
    tracks = [0, 32, 0, 0, 0, 2, 0, 0, 32, 0, 0, 0, 32, 0, 0, 30]
    clusters = [12, 0, 12, 0, 12, 0, 12, 12, 12, 12, 12, 12, 0, 12, 0, 8]
    links = [[None] * tracks[b] for b in range(BINS)]
    aims = [(0, 0), (0, 2), (0, 4), (2, 0), (2, 2), (2, 4)]
    for k in range(tracks[1]):
        links[1][k] = aims[k % len(aims)]
    return [(tracks, clusters, links)] * 3


def review_g2():
    tracks = [0, 32, 32, 0, 0, 32, 32] + [0] * 9
    clusters = [12] * 9 + [2] * 6 + [8]
    return [(tracks, clusters, make_links(None, tracks, clusters, "none"))] * 4


# links of every track of bin b to the even slots of bin b + offset[b] in turn
def offset_links(tracks, clusters, offsets):
    links = [[None] * tracks[b] for b in range(BINS)]
    for b in range(BINS):
        aim = b + offsets[b]
        if 0 <= aim < BINS and clusters[aim]:
            even = math.ceil(clusters[aim] / 2)
            for k in range(tracks[b]):
                links[b][k] = (aim, 2 * (k % even))
    return links


def review_g4():
    tracks = [1, 15, 11, 13, 22, 6, 13, 14, 1, 1, 0, 28, 3, 0, 0, 0]
    clusters = [12, 12, 12, 12, 7, 1, 12, 4, 12, 7, 12, 8, 3, 6, 5, 3]
    offsets = [1, 0, 1, -1, -1, 1, 0, -1, -1, -1, 0, 1, 0, 1, -1, -1]
    first = (tracks, clusters, offset_links(tracks, clusters, offsets))
    uniform = ([8] * BINS, [8] * BINS, make_links(None, [8] * BINS, [8] * BINS, "none"))
    return [first, first, uniform, uniform]


def review_g17():
    tracks = [32, 0, 0, 0, 0, 32, 0, 32, 0, 32, 0, 0, 0, 0, 0, 0]
    clusters = [0, 0, 1, 0] + [12] * 10 + [7, 0]
    return [(tracks, clusters, make_links(None, tracks, clusters, "none"))]


def review_g18(tracks, clusters, offsets):
    return lambda: [(tracks, clusters, offset_links(tracks, clusters, offsets))]


def found(triple):
    return [(t, c, make_links(random.Random(seed), t, c, kind)) for t, c, kind, seed in triple]


CASES = {
    "search event A, alone": lambda: found([
        ([12, 17, 2, 7, 2, 8, 3, 8, 24, 9, 3, 1, 0, 0, 2, 30],
         [2, 3, 6, 12, 10, 12, 9, 9, 11, 8, 2, 4, 8, 10, 11, 11], "bank0", 54153)]),
    "search events B, three": lambda: found([
        ([10, 6, 11, 10, 11, 1, 7, 9, 5, 7, 6, 9, 11, 10, 6, 9],
         [8, 7, 6, 12, 5, 6, 8, 12, 4, 10, 11, 7, 11, 6, 4, 11], "bank0", 336400),
        ([0, 3, 0, 0, 2, 0, 0, 0, 0, 16, 17, 9, 27, 22, 3, 29],
         [12, 12, 12, 9, 12, 12, 12, 12, 12, 12, 4, 5, 0, 2, 0, 0], "spread", 908351),
        ([7, 7, 4, 14, 4, 10, 3, 9, 7, 7, 7, 10, 9, 7, 12, 11],
         [6, 9, 6, 5, 9, 5, 5, 9, 9, 12, 6, 7, 12, 12, 6, 10], "near", 147125)]),
    "review case G1, three": review_g1,
    "review case G2, four": review_g2,
    "review case G4, four": review_g4,
    "review case G17, alone": review_g17,
    "review case G18 first, alone": review_g18(
        [3, 13, 21, 5, 1, 1, 2, 2, 0, 11, 8, 3, 24, 9, 0, 25], [11, 3, 12, 5, 2, 2, 8, 12, 12, 11, 10, 3, 9, 9, 12, 7],
        [1, -1, -1, -1, -1, -1, -1, -1, 0, -1, -1, 1, 1, 1, -1, 1]),
    "review case G18 second, alone": review_g18(
        [0, 13, 1, 1, 1, 27, 9, 21, 0, 8, 2, 1, 20, 0, 19, 5], [12, 12, 12, 10, 9, 8, 8, 5, 0, 12, 2, 12, 5, 0, 11, 10],
        [-1, -1, -1, -1, -1, 0, 1, 1, 1, 1, 1, -1, 0, 0, -1, 0]),
}


# Fixed shapes with each kind of link, the cases above, then random full
# events and slow sweeps.
def probe(plan, seed, count):
    rng = random.Random(seed)
    rows = []
    for shape, (tracks, clusters) in SHAPES.items():
        for kind in LINK_KINDS:
            value, result = evaluate(plan, [(tracks, clusters, kind, 1)] * 3)
            rows.append((f"{shape}, links {kind}", value, result))
    for name, case in CASES.items():
        result = run(case(), plan)
        rows.append((name, sum(result["lost"]), result))
    for name, maker in (("random full", lambda: (random_counts(rng, 128, TRK_SLOTS),
                                                 random_counts(rng, 128, CLU_SLOTS))),
                        ("slow sweep", lambda: slow_counts(rng))):
        worst = (-1, None)
        lost = 0
        for _ in range(count):
            state = [maker() + (rng.choice(LINK_KINDS), rng.randrange(10 ** 6)) for _ in range(3)]
            value, result = evaluate(plan, state)
            lost += value
            if value > worst[0]:
                worst = (value, result)
        rows.append((f"{name}, {count} triples, total lost {lost}", worst[0], worst[1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="schedule model of the full-event change")
    parser.add_argument("mode", choices=("probe", "search"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", type=int, default=16)
    parser.add_argument("--steps", type=int, default=1500)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("settings", nargs="*", help="NAME=VALUE overrides of the plan's constants")
    args = parser.parse_intermixed_args()
    plan = dict(PLAN)
    for setting in args.settings:
        name, value = setting.split("=")
        if name not in plan:
            sys.exit(f"pfl_schedule: no constant {name}")
        plan[name] = int(value)

    if args.mode == "probe":
        rows = probe(plan, args.seed, args.count)
        for name, value, result in rows:
            print(f"{value:4d}  {name}  {result}")
        worst = max(row[1] for row in rows)
    else:
        worst, state, result = search(plan, args.seed, args.starts, args.steps)
        print(f"most lost {worst}  {result}")
        for tracks, clusters, kind, seed in state:
            print(f"  tracks {tracks} clusters {clusters} links {kind} {seed}")
    return 1 if worst else 0


if __name__ == "__main__":
    sys.exit(main())
