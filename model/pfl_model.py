#!/usr/bin/env python3
# ===========================================================================
# pfl_model.py : cycle-exact reference model of the linker
# ===========================================================================

import math
import sys
from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Schedule constants
# ---------------------------------------------------------------------------

# Every time of the schedule is an event cycle and follows from these. A
# value that moves changes the cases, never the rules below.
P             = 128                 # event interval
L             = 224                 # cand_last on the pins
INPUT_CYCLES  = 64
PAIRS         = 64                  # issue pairs and neutral pairs of a full event
DW            = 6                   # cluster input cycle to its window array write
IS            = INPUT_CYCLES + DW   # first issue cycle
A             = 15                  # issue to the accumulator port-A read
W             = 3                   # port-A read to port-B write of an update
C             = 14                  # issue to the charged candidate at the formatter
N0            = IS + A + PAIRS      # port-A read of neutral pair 0
B             = 5                   # port-B read of a neutral pair to its formatter arrival
QC            = 24                  # charged queue entries
QN            = 24                  # neutral queue entries
READ_LEAD     = 8                   # cluster reader start ahead of N0

# SHARED_CLUSTERS counts a pair's clusters in the cycle in which its
# neutrals reach the formatter, whether or not a neutral is sent.
SHARED_DELAY  = B

FRAME_FIRST   = L - P + 1
LEAVE_FIRST   = FRAME_FIRST - 1
LEAVE_LAST    = L - 1

# ---------------------------------------------------------------------------
# Limits and formats
# ---------------------------------------------------------------------------

BINS          = 16
EDGES         = 15
TRK_SLOTS     = 32
CLU_SLOTS     = 12
BANKS         = 2
MAX_ITEMS     = 128

TYPE_LINKED   = 1
TYPE_UNLINKED = 2
TYPE_NEUTRAL  = 3

ID_VALUE      = 0x50464C31

# clk cycles in one pclk cycle
PCLK_RATIO    = 3.1

# two-stage release synchronizer: inputs count again from pin cycle r + 2
# when rst_n rises after the edge that starts pin cycle r
RESET_RELEASE = 2

# an APB access completes within this many clk cycles
ACCESS_CYCLES = 25

# memory test: a run started by the write of model cycle e is busy in
# cycles e + 1 to e + TEST_BUSY_LAST and done from e + TEST_BUSY_LAST + 1,
# and refuses a start within TEST_QUIET cycles of an accepted event start
TEST_BUSY_LAST = 5131
TEST_QUIET     = 224
TEST_MACROS    = 14

COUNTER_NAMES = (
    "EVENTS",
    "START_IGNORED",
    "STRAY_ITEMS",
    "TRK_BIN_OVERFLOW",
    "CLU_BIN_OVERFLOW",
    "LINKS_DROPPED",
    "NEUTRALS_DROPPED",
    "BANK_CONFLICTS",
    "SHARED_CLUSTERS",
)

EVENTS, START_IGNORED, STRAY_ITEMS, TRK_BIN_OVERFLOW, CLU_BIN_OVERFLOW, \
    LINKS_DROPPED, NEUTRALS_DROPPED, BANK_CONFLICTS, SHARED_CLUSTERS = range(9)

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

REG_ID        = 0x000
REG_COMMIT    = 0x004
REG_CLEAR     = 0x008
REG_EDGE      = 0x040
REG_WIN_ETA   = 0x080
REG_WIN_PHI   = 0x084
REG_DR2_MAX   = 0x088
REG_QUAL_MIN  = 0x08C
REG_NEU_ET_MIN = 0x090
REG_MBIST_CTRL = 0x0C0
REG_MBIST_STATUS = 0x0C4
REG_COUNTER   = 0x100

# configuration registers: address, width, reset value
CONFIG_REGISTERS = {REG_EDGE + 4 * i: (11, -896 + 128 * i) for i in range(EDGES)}
CONFIG_REGISTERS.update({
    REG_WIN_ETA:    (11, 48),
    REG_WIN_PHI:    (11, 48),
    REG_DR2_MAX:    (24, 4608),
    REG_QUAL_MIN:   (4, 1),
    REG_NEU_ET_MIN: (16, 8),
})

COUNTER_ADDRESSES = {REG_COUNTER + 4 * j: j for j in range(len(COUNTER_NAMES))}


class ScheduleError(Exception):
    pass


def register_name(address):
    if REG_EDGE <= address < REG_EDGE + 4 * EDGES and address % 4 == 0:
        return f"EDGE_{(address - REG_EDGE) // 4}"
    names = {REG_ID: "ID", REG_COMMIT: "COMMIT", REG_CLEAR: "COUNTER_CLEAR",
             REG_WIN_ETA: "WIN_ETA", REG_WIN_PHI: "WIN_PHI", REG_DR2_MAX: "DR2_MAX",
             REG_QUAL_MIN: "QUAL_MIN", REG_NEU_ET_MIN: "NEU_ET_MIN",
             REG_MBIST_CTRL: "MBIST_CTRL", REG_MBIST_STATUS: "MBIST_STATUS"}
    if address in names:
        return names[address]
    if address in COUNTER_ADDRESSES:
        return COUNTER_NAMES[COUNTER_ADDRESSES[address]]
    return f"0x{address:03X}"


def default_registers():
    return {address: value & ((1 << width) - 1)
            for address, (width, value) in CONFIG_REGISTERS.items()}


# ---------------------------------------------------------------------------
# Field helpers
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field_of(word, lsb, bits):
    return (word >> lsb) & ((1 << bits) - 1)


def make_track(pt, eta, phi, z0=0, quality=0):
    return ((pt & 0xFFFF)
            | (eta & 0x7FF) << 16
            | (phi & 0x7FF) << 27
            | (z0 & 0x3FF) << 38
            | (quality & 0xF) << 48)


def make_cluster(et, eta, phi, em_et=0, flags=0):
    return ((et & 0xFFFF)
            | (eta & 0x7FF) << 16
            | (phi & 0x7FF) << 27
            | (em_et & 0xFFFF) << 38
            | (flags & 0xF) << 54)


def make_candidate(pt, eta, phi, kind, link):
    return ((pt & 0xFFFF)
            | (eta & 0x7FF) << 16
            | (phi & 0x7FF) << 27
            | (kind & 0x7) << 38
            | (link & 0xFF) << 41)


# ---------------------------------------------------------------------------
# Pin words
# ---------------------------------------------------------------------------

@dataclass
class InputWord:
    trk_start: int = 0
    trk_valid: int = 0
    trk_data: tuple = (0, 0)
    clu_start: int = 0
    clu_valid: int = 0
    clu_data: tuple = (0, 0)

    def pack(self):
        trk = self.trk_data[0] | self.trk_data[1] << 64
        clu = self.clu_data[0] | self.clu_data[1] << 64
        return (self.trk_start << 261
                | self.trk_valid << 259
                | self.clu_start << 258
                | self.clu_valid << 256
                | trk << 128
                | clu)

    @staticmethod
    def unpack(value):
        mask = (1 << 64) - 1
        return InputWord(
            trk_start=value >> 261 & 1,
            trk_valid=value >> 259 & 3,
            trk_data=(value >> 128 & mask, value >> 192 & mask),
            clu_start=value >> 258 & 1,
            clu_valid=value >> 256 & 3,
            clu_data=(value & mask, value >> 64 & mask),
        )


def pack_output(last, valid, low, high):
    return last << 130 | valid << 128 | high << 64 | low


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

class Config:
    def __init__(self, registers):
        self.edges = [signed(registers[REG_EDGE + 4 * i], 11) for i in range(EDGES)]
        self.win_eta = registers[REG_WIN_ETA]
        self.win_phi = registers[REG_WIN_PHI]
        self.dr2_max = registers[REG_DR2_MAX]
        self.qual_min = registers[REG_QUAL_MIN]
        self.neu_et_min = registers[REG_NEU_ET_MIN]

    def bin_of(self, eta):
        return sum(1 for edge in self.edges if edge <= eta)


# ---------------------------------------------------------------------------
# Link arithmetic
# ---------------------------------------------------------------------------

def delta_eta(track_eta, cluster_eta):
    return signed(track_eta - cluster_eta, 12)


def delta_phi(track_phi, cluster_phi):
    raw = signed(track_phi - cluster_phi, 12)
    if raw > 719:
        return raw - 1440
    if raw < -720:
        return raw + 1440
    return raw


def distance2(track, cluster):
    deta = delta_eta(track.eta, cluster.eta)
    dphi = delta_phi(track.phi, cluster.phi)
    return deta, dphi, (deta * deta + dphi * dphi) & 0xFFFFFF


def compatible(config, track, cluster):
    deta, dphi, d2 = distance2(track, cluster)
    ok = (track.quality >= config.qual_min
          and abs(deta) <= config.win_eta
          and abs(dphi) <= config.win_phi
          and d2 <= config.dr2_max)
    return ok, d2


def best_link(config, window, track):
    best = None
    best_d2 = None
    for cluster in window:
        ok, d2 = compatible(config, track, cluster)
        if ok and (best is None or d2 < best_d2):
            best = cluster
            best_d2 = d2
    return best



# ---------------------------------------------------------------------------
# Items and events
# ---------------------------------------------------------------------------

@dataclass(eq=False)
class Track:
    word: int
    pt: int
    eta: int
    phi: int
    quality: int
    bin: int = 0
    slot: int = 0
    index: int = 0

    @staticmethod
    def from_word(word):
        return Track(word, field_of(word, 0, 16), signed(field_of(word, 16, 11), 11),
                     signed(field_of(word, 27, 11), 11), field_of(word, 48, 4))


@dataclass(eq=False)
class Cluster:
    word: int
    et: int
    eta: int
    phi: int
    bin: int = 0
    slot: int = 0
    rank: int = 0
    partial: list = field(default_factory=lambda: [[0, 0], [0, 0]])
    last_update: list = field(default_factory=lambda: [None, None])
    linked_sum: int = 0
    linked_count: int = 0

    @staticmethod
    def from_word(word):
        return Cluster(word, field_of(word, 0, 16), signed(field_of(word, 16, 11), 11),
                       signed(field_of(word, 27, 11), 11))

    @property
    def link(self):
        return self.bin << 4 | self.slot

    # cluster store SRAM within the event's bank
    @property
    def sram(self):
        return self.bin % 2, self.slot % 2


# Cycles in which the cluster reader takes each rank, counted from the
# event start. It reads ranks r and r + 1 together unless both lie in one
# SRAM, which needs c_b odd and the next non-empty bin of b's parity.
def reader_cycles(ranked):
    taken = []
    cycle = N0 - READ_LEAD
    singles = 0
    rank = 0
    while rank < len(ranked):
        taken.append(cycle)
        rank += 1
        if rank < len(ranked):
            if ranked[rank].sram == ranked[rank - 1].sram:
                singles += 1
            else:
                taken.append(cycle)
                rank += 1
        cycle += 1
    return taken, singles


class Event:
    def __init__(self, number, start, config):
        self.number = number
        self.parity = number % 2
        self.start = start
        self.config = config
        self.tracks = [[] for _ in range(BINS)]
        self.clusters = [[] for _ in range(BINS)]
        self.arrivals = []
        self.ranked = []
        self.issue = {}
        self.planned = False
        self.dropped = False
        self.stats = {"tracks_in": 0, "clusters_in": 0, "charged": 0, "linked": 0, "merged": 0,
                      "forwards": [0] * (W + 1), "neutral_forwards": [0] * (W + 1),
                      "evaluated": 0, "neutrals": 0, "shared": 0, "frame_dropped": 0, "sent": 0,
                      "reader_singles": 0, "fifo_peak": 0, "charged_peak": 0, "neutral_peak": 0,
                      "first_pin": None, "last_pin": None}

    def add_track(self, word):
        self.stats["tracks_in"] += 1
        track = Track.from_word(word)
        track.bin = self.config.bin_of(track.eta)
        held = self.tracks[track.bin]
        if len(held) == TRK_SLOTS:
            return False
        track.slot = len(held)
        track.index = len(self.arrivals)
        held.append(track)
        self.arrivals.append(track)
        return True

    def add_cluster(self, word):
        self.stats["clusters_in"] += 1
        cluster = Cluster.from_word(word)
        cluster.bin = self.config.bin_of(cluster.eta)
        held = self.clusters[cluster.bin]
        if len(held) == CLU_SLOTS:
            return None
        cluster.slot = len(held)
        held.append(cluster)
        return cluster

    @property
    def track_count(self):
        return len(self.arrivals)

    @property
    def cluster_count(self):
        return len(self.ranked)

    # issue pairs, ranks and the cluster reader, once the inputs are in
    def plan(self):
        self.planned = True
        for p in range(math.ceil(self.track_count / 2)):
            lanes = [self.arrivals[i] if i < self.track_count else None for i in (2 * p, 2 * p + 1)]
            self.issue[self.start + IS + p] = lanes

        self.ranked = [cluster for b in range(BINS) for cluster in self.clusters[b]]
        for rank, cluster in enumerate(self.ranked):
            cluster.rank = rank

        taken, self.stats["reader_singles"] = reader_cycles(self.ranked)
        for p in range(math.ceil(self.cluster_count / 2)):
            ready = max(taken[2 * p:2 * p + 2]) + 1
            if ready > N0 + p:
                raise ScheduleError(f"event {self.number}: ranks of pair {p} leave the cluster reader in "
                                    f"cycle {ready}, after the read of cycle {N0 + p}")
        held = [sum(1 for cycle in taken if cycle < y) - min(self.cluster_count, 2 * max(0, y - N0))
                for y in range(N0 - READ_LEAD, N0 + PAIRS)]
        self.stats["fifo_peak"] = max([0] + held)

    def counts(self):
        return [len(c) for c in self.clusters]


@dataclass
class Access:
    cycle: int
    action: str          # write, read, core_reset, apb_reset
    address: int = 0
    data: int = 0
    kind: int = 0        # apb.hex kind, filled in by the model
    effect: int = 0      # cycle at which the core sees it
    note: str = ""
    timed: bool = False  # done in the core exactly in the cycle of its inputs


# ---------------------------------------------------------------------------
# Linker
# ---------------------------------------------------------------------------

class Linker:
    def __init__(self):
        self.reset_core()
        self.held_peak = [0, 0]
        self.events_log = []
        self.activity = {"starts": [], "counts": set(), "traffic": set(), "output": set(),
                         "test_edges": [], "updates": [], "neutral_reads": [], "evaluations": [],
                         "charged": [], "neutrals": []}

    def reset_core(self):
        for event in getattr(self, "live", []):
            event.dropped = True
        self.programmed = default_registers()
        self.committed = dict(self.programmed)
        self.counters = [0] * len(COUNTER_NAMES)
        self.delayed_counts = {}
        self.last_start = None
        self.event_number = 0
        self.live = []
        self.input_event = None
        self.window_array = {}
        self.window_writes = {}
        self.updates = {}
        self.port_use = {}
        self.pending_pairs = {}
        self.charged_arrivals = {}
        self.neutral_arrivals = {}
        self.charged_queue = deque()
        self.neutral_queue = deque()
        self.test_start = None
        self.test_fail = 0
        self.test_request = None

    def count(self, cycle, index, amount=1):
        if amount:
            self.counters[index] = min(0xFFFF, self.counters[index] + amount)
            self.activity["counts"].add(cycle)

    # -----------------------------------------------------------------------
    # Register access
    # -----------------------------------------------------------------------

    def write_register(self, address, data):
        if address in CONFIG_REGISTERS:
            width = CONFIG_REGISTERS[address][0]
            self.programmed[address] = data & ((1 << width) - 1)
        elif address == REG_COMMIT:
            if data & 1:
                self.committed = dict(self.programmed)
        elif address == REG_CLEAR:
            if data & 1:
                self.counters = [0] * len(COUNTER_NAMES)
        elif address != REG_MBIST_CTRL:
            return False
        return True

    def read_register(self, address, cycle=None):
        if address == REG_ID:
            return ID_VALUE
        if address in (REG_COMMIT, REG_CLEAR, REG_MBIST_CTRL):
            return 0
        if address == REG_MBIST_STATUS:
            busy, done = self.test_state(cycle)
            return busy << 17 | done << 16 | (self.test_fail if done else 0)
        if address in CONFIG_REGISTERS:
            return self.programmed[address]
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]]
        return None

    # -----------------------------------------------------------------------
    # Memory test
    # -----------------------------------------------------------------------

    def test_state(self, cycle):
        if self.test_start is None or cycle is None:
            return 0, 0
        if cycle <= self.test_start + TEST_BUSY_LAST:
            return int(cycle > self.test_start), 0
        return 0, 1

    def test_busy(self, cycle):
        return self.test_state(cycle)[0] == 1

    # A start write is decided after the inputs of its cycle, so that an
    # event start in the same cycle wins.
    def test_decide(self, cycle):
        access = self.test_request
        self.test_request = None
        if access is None:
            return
        recent = self.last_start is not None and cycle - self.last_start <= TEST_QUIET
        if recent or self.test_busy(cycle):
            access.kind = 3
            access.note = "start refused"
            return
        invert = access.data >> 1 & 1
        self.test_start = cycle
        self.test_fail = (1 << TEST_MACROS) - 1 if invert else 0
        self.activity["test_edges"] += [cycle, cycle + TEST_BUSY_LAST + 1]
        access.note = f"run, done from {cycle + TEST_BUSY_LAST + 1}"

    # -----------------------------------------------------------------------
    # Inputs
    # -----------------------------------------------------------------------

    def take_input(self, cycle, word):
        if word.trk_start or word.clu_start or word.trk_valid or word.clu_valid:
            self.activity["traffic"].add(cycle)

        if word.trk_start or word.clu_start:
            recent = self.last_start is not None and cycle - self.last_start < P
            if word.trk_start and word.clu_start and not recent and not self.test_busy(cycle):
                self.start_event(cycle)
            else:
                self.count(cycle, START_IGNORED)

        event = self.input_event
        if event is not None and cycle >= event.start + INPUT_CYCLES:
            event = self.input_event = None

        for half in (0, 1):
            if word.trk_valid >> half & 1:
                if event is None:
                    self.count(cycle, STRAY_ITEMS)
                elif not event.add_track(word.trk_data[half]):
                    self.count(cycle, TRK_BIN_OVERFLOW)
        for half in (0, 1):
            if word.clu_valid >> half & 1:
                if event is None:
                    self.count(cycle, STRAY_ITEMS)
                else:
                    cluster = event.add_cluster(word.clu_data[half])
                    if cluster is None:
                        self.count(cycle, CLU_BIN_OVERFLOW)
                    else:
                        self.window_writes.setdefault(cycle + DW, []).append((event, cluster))

    def start_event(self, cycle):
        event = Event(self.event_number, cycle, Config(self.committed))
        self.event_number += 1
        self.last_start = cycle
        self.live.append(event)
        self.events_log.append(event)
        self.input_event = event
        self.activity["starts"].append(cycle)
        self.count(cycle, EVENTS)

    # -----------------------------------------------------------------------
    # Core cycle
    # -----------------------------------------------------------------------


    # -----------------------------------------------------------------------
    # Core cycle
    # -----------------------------------------------------------------------

    def core_cycle(self, cycle):
        for index in self.delayed_counts.pop(cycle, []):
            self.count(cycle, index)
        self.port_use = {key: owner for key, owner in self.port_use.items() if key[2] >= cycle}

        for event in self.live:
            if cycle == event.start + INPUT_CYCLES:
                event.plan()

        # issue pairs, then this cycle's window writes
        for event in self.live:
            lanes = event.issue.get(cycle)
            if lanes is not None:
                self.issue(cycle, event, lanes)
        for event, cluster in self.window_writes.pop(cycle, []):
            self.window_array[(cluster.bin, cluster.slot)] = (event, cluster)

        # neutral reads ahead of the updates of the cycle
        for event in self.live:
            if event.planned:
                self.neutral_pass(cycle, event)

        for lane, event, track, cluster in self.updates.pop(cycle, []):
            self.update(cycle, lane, event, track, cluster)

        # formatter
        charged = []
        for lane, event, track, cluster in sorted(self.charged_arrivals.pop(cycle, []), key=lambda a: a[0]):
            if cluster is None:
                word = make_candidate(track.pt, track.eta, track.phi, TYPE_UNLINKED, 0)
            else:
                word = make_candidate(track.pt, track.eta, track.phi, TYPE_LINKED, cluster.link)
                event.stats["linked"] += 1
            event.stats["charged"] += 1
            self.activity["charged"].append((cycle, event, track))
            charged.append((event, word))
        neutrals = self.neutral_arrivals.pop(cycle, [])
        return self.formatter_cycle(cycle, charged, neutrals)

    # one accumulator port of one bank in one cycle
    def reserve(self, bank, port, cycle, owner):
        key = (bank, port, cycle)
        if key in self.port_use:
            raise ScheduleError(f"port {port} of accumulator bank {bank} is taken in cycle {cycle} by "
                                f"{self.port_use[key]} and {owner}")
        self.port_use[key] = owner

    # The window comes from the array, so the check below fails when an
    # entry is read before its write or after the next event's write.
    def lane_window(self, cycle, event, b):
        window = []
        for neighbour in (b - 1, b, b + 1):
            if not 0 <= neighbour < BINS:
                continue
            for slot, cluster in enumerate(event.clusters[neighbour]):
                entry = self.window_array.get((neighbour, slot))
                if entry is None or entry[1] is not cluster:
                    raise ScheduleError(f"event {event.number}: window entry of bin {neighbour} slot {slot} "
                                        f"is not the event's own in cycle {cycle}")
                window.append(cluster)
        return window

    def issue(self, cycle, event, lanes):
        links = []
        for lane, track in enumerate(lanes):
            if track is None:
                continue
            cluster = best_link(event.config, self.lane_window(cycle, event, track.bin), track)
            self.charged_arrivals.setdefault(cycle + C, []).append((lane, event, track, cluster))
            if cluster is not None:
                cluster.linked_sum += track.pt
                cluster.linked_count += 1
                self.updates.setdefault(cycle + A, []).append((lane, event, track, cluster))
                links.append(cluster)
        if len(links) == 2 and links[0] is links[1]:
            event.stats["merged"] += 1

    # Lane k's link updates its cluster's partial in bank k. A sum written
    # 1 to W cycles back is still in flight and is forwarded.
    def update(self, cycle, bank, event, track, cluster):
        owner = f"the link of event {event.number} to rank {cluster.rank}"
        self.reserve(bank, "A", cycle, owner)
        self.reserve(bank, "B", cycle + W, owner)
        last = cluster.last_update[bank]
        distance = None if last is None else cycle - last
        if distance is not None and distance <= W:
            event.stats["forwards"][distance] += 1
        cluster.partial[bank][0] += track.pt
        cluster.partial[bank][1] += 1
        cluster.last_update[bank] = cycle
        self.activity["updates"].append((cycle, bank, event, cluster, distance))

    # both partials of one rank on one port
    def neutral_read(self, cycle, event, cluster, port):
        total = [0, 0]
        for bank in range(BANKS):
            self.reserve(bank, port, cycle, f"the neutral read of event {event.number}, rank {cluster.rank}")
            last = cluster.last_update[bank]
            distance = None if last is None else cycle - last
            if distance is not None and distance <= W:
                event.stats["neutral_forwards"][distance] += 1
            self.activity["neutral_reads"].append((cycle, bank, port, event, cluster, distance))
            total[0] += cluster.partial[bank][0]
            total[1] += cluster.partial[bank][1]
        return total

    # Pair p reads rank 2p on port A in N0 + p and rank 2p + 1 on port B in
    # N0 + W + p, then decides both. Ranks at or above the cluster count
    # are skipped, and a lone last rank keeps the pair's timing.
    def neutral_pass(self, cycle, event):
        offset = cycle - event.start
        p = offset - N0
        if 0 <= p < PAIRS and 2 * p < event.cluster_count:
            cluster = event.ranked[2 * p]
            self.pending_pairs[(event, p)] = [(cluster, self.neutral_read(cycle, event, cluster, "A"))]
        p = offset - N0 - W
        if 0 <= p < PAIRS and 2 * p < event.cluster_count:
            sums = self.pending_pairs.pop((event, p))
            if 2 * p + 1 < event.cluster_count:
                cluster = event.ranked[2 * p + 1]
                sums.append((cluster, self.neutral_read(cycle, event, cluster, "B")))
            for cluster, total in sums:
                self.evaluate(cycle, event, cluster, *total)

    def evaluate(self, cycle, event, cluster, total, count):
        if (total, count) != (cluster.linked_sum, cluster.linked_count):
            raise ScheduleError(f"event {event.number}: rank {cluster.rank} is decided in cycle {cycle} "
                                f"on sum {total} of {count} links, {cluster.linked_sum} of "
                                f"{cluster.linked_count} linked")
        event.stats["evaluated"] += 1
        self.activity["evaluations"].append((cycle, event, cluster, total, count))
        if count >= 2:
            event.stats["shared"] += 1
            self.delayed_counts.setdefault(cycle + SHARED_DELAY, []).append(SHARED_CLUSTERS)
        if cluster.et > total + event.config.neu_et_min:
            word = make_candidate(cluster.et - total, cluster.eta, cluster.phi, TYPE_NEUTRAL, cluster.link)
            event.stats["neutrals"] += 1
            self.activity["neutrals"].append((cycle + B, event, cluster))
            self.neutral_arrivals.setdefault(cycle + B, []).append((event, word))


    def formatter_cycle(self, cycle, charged, neutrals):
        for event, word in charged + neutrals:
            if cycle > event.start + LEAVE_LAST:
                raise ScheduleError(f"event {event.number}: candidate arrives in cycle {cycle}, "
                                    f"after its frame")
        self.charged_queue.extend(charged)
        self.neutral_queue.extend(neutrals)

        # up to two of the framed event's candidates, charged ones first
        framed = [e for e in self.live if e.start + LEAVE_FIRST <= cycle <= e.start + LEAVE_LAST]
        event = framed[0] if framed else None
        leaving = []
        for queue in (self.charged_queue, self.neutral_queue):
            while event is not None and queue and len(leaving) < 2 and queue[0][0] is event:
                leaving.append(queue.popleft()[1])

        if event is not None:
            stats = event.stats
            stats["sent"] += len(leaving)
            if leaving:
                if stats["first_pin"] is None:
                    stats["first_pin"] = cycle + 1
                stats["last_pin"] = cycle + 1

        # frame end: charged candidates must be gone, neutrals left are dropped
        last = event is not None and cycle == event.start + LEAVE_LAST
        if last:
            if any(owner is event for owner, _ in self.charged_queue):
                raise ScheduleError(f"event {event.number}: charged candidates left at its frame end "
                                    f"in cycle {cycle}")
            kept = deque(item for item in self.neutral_queue if item[0] is not event)
            dropped = len(self.neutral_queue) - len(kept)
            self.neutral_queue = kept
            event.stats["frame_dropped"] += dropped
            self.count(cycle, NEUTRALS_DROPPED, dropped)
            self.live.remove(event)

        held = (len(self.charged_queue), len(self.neutral_queue))
        if held[0] > QC or held[1] > QN:
            raise ScheduleError(f"formatter holds {held[0]} charged and {held[1]} neutral candidates "
                                f"after cycle {cycle}, more than {QC} and {QN}")
        self.held_peak = [max(peak, now) for peak, now in zip(self.held_peak, held)]
        for owner in self.live:
            for name, queue in (("charged_peak", self.charged_queue), ("neutral_peak", self.neutral_queue)):
                owner.stats[name] = max(owner.stats[name], sum(1 for item in queue if item[0] is owner))

        if event is None:
            return 0
        valid = (1 if len(leaving) > 0 else 0) | (2 if len(leaving) > 1 else 0)
        low = leaving[0] if len(leaving) > 0 else 0
        high = leaving[1] if len(leaving) > 1 else 0
        return pack_output(int(last), valid, low, high)

    # -----------------------------------------------------------------------
    # Run
    # -----------------------------------------------------------------------

    def resolve_accesses(self, accesses):
        core_resets = [(a.cycle, a.cycle + a.data) for a in accesses if a.action == "core_reset"]
        apb_resets = [(a.cycle, a.cycle + math.ceil(a.data * PCLK_RATIO)) for a in accesses
                      if a.action == "apb_reset"]
        for access in accesses:
            access.effect = access.cycle
            if access.action == "core_reset":
                access.kind = 5
                continue
            if access.action == "apb_reset":
                access.kind = 6
                continue
            for first, last in apb_resets:
                if first <= access.cycle <= last:
                    access.effect = last + RESET_RELEASE
            write = access.action == "write"
            if any(first <= access.cycle <= last for first, last in core_resets):
                access.kind = 3 if write else 4
                access.note = "core reset"
            elif write:
                mapped = access.address in CONFIG_REGISTERS or access.address in (REG_COMMIT, REG_CLEAR,
                                                                                  REG_MBIST_CTRL)
                access.kind = 1 if mapped else 3
            else:
                mapped = self.read_register(access.address) is not None
                access.kind = 2 if mapped else 4
            if access.kind == 4:
                access.data = 0
        return core_resets

    def run(self, stim, accesses, cycles=None):
        words = [InputWord.unpack(value) for value in stim]
        cycles = len(words) if cycles is None else cycles
        core_resets = self.resolve_accesses(accesses)
        by_cycle = {}
        for access in accesses:
            by_cycle.setdefault(access.effect, []).append(access)

        outputs = [0] * (cycles + 1)
        reset_until = -1
        for cycle in range(cycles):
            for access in by_cycle.get(cycle, []):
                if access.action == "core_reset":
                    self.reset_core()
                    reset_until = cycle + access.data + RESET_RELEASE
                    outputs[cycle] = 0
                elif access.kind == 1 and access.address == REG_MBIST_CTRL:
                    if access.data & 1:
                        self.test_request = access
                elif access.kind == 1:
                    self.write_register(access.address, access.data)
                elif access.kind == 2:
                    access.data = self.read_register(access.address, cycle)

            if cycle < reset_until:
                continue
            self.take_input(cycle, words[cycle] if cycle < len(words) else InputWord())
            self.test_decide(cycle)
            outputs[cycle + 1] = self.core_cycle(cycle)
            if outputs[cycle + 1]:
                self.activity["output"].add(cycle + 1)
        self.core_resets = core_resets
        return outputs[:cycles]



# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

# Pin words of events given as (start, tracks, clusters), each item at its
# position in the order of the 64 input cycles, two a cycle.
def stimulus(events, length):
    words = {}
    for start, tracks, clusters in events:
        words.setdefault(start, InputWord()).trk_start = 1
        words[start].clu_start = 1
        for stream, items in (("trk", tracks), ("clu", clusters)):
            for position, data in enumerate(items):
                if data is None:
                    continue
                word = words.setdefault(start + position // 2, InputWord())
                half = position % 2
                if stream == "trk":
                    word.trk_valid |= 1 << half
                    word.trk_data = tuple(data if h == half else word.trk_data[h] for h in (0, 1))
                else:
                    word.clu_valid |= 1 << half
                    word.clu_data = tuple(data if h == half else word.clu_data[h] for h in (0, 1))
    return [words[c].pack() if c in words else 0 for c in range(length)]


def run_events(events, length=None):
    length = length or max(start for start, _, _ in events) + L + 8
    linker = Linker()
    outputs = linker.run(stimulus(events, length), [], length)
    return linker, outputs


# (pin cycle, cand_valid, type and link of each valid half) of every word
# with a valid half
def pin_candidates(outputs):
    seen = []
    for pin, word in enumerate(outputs):
        valid = word >> 128 & 3
        if valid:
            halves = [(word >> (64 * h + 38) & 7, word >> (64 * h + 41) & 0xFF) for h in (0, 1) if valid >> h & 1]
            seen.append((pin, valid, halves))
    return seen


# pt of each neutral in the frame of the event started in cycle start
def pin_neutrals(outputs, start):
    found = {}
    for pin in range(start + FRAME_FIRST, min(len(outputs), start + L + 1)):
        for half in (0, 1):
            data = outputs[pin] >> (64 * half) & ((1 << 64) - 1)
            if outputs[pin] >> (128 + half) & 1 and data >> 38 & 7 == TYPE_NEUTRAL:
                found[data >> 41 & 0xFF] = data & 0xFFFF
    return found


def schedule_self_test(expect):
    centre = [-960 + 128 * b for b in range(BINS)]

    def cluster_at(b, slot, et=60000):
        return make_cluster(et, centre[b], -700 + 115 * slot)

    def track_at(b, slot, pt, quality=15):
        return make_track(pt, centre[b] + 1, -700 + 115 * slot + 1, quality=quality)

    # Constants against the bounds they must keep. An array write lands at
    # the end of its cycle, so a pick in the cycle of the next event's
    # first write still sees this event's entries.
    expect("last cluster in the array by the first pick", INPUT_CYCLES + DW <= IS, True)
    expect("next event's array writes after the last pick", IS + PAIRS - 1 <= P + DW, True)
    expect("link port-A reads end before N0", IS + PAIRS - 1 + A < N0, True)
    expect("link port-B writes end before the neutral port-B reads", IS + PAIRS - 1 + A + W < N0 + W, True)
    expect("neutral port-A reads end before the next event's links", N0 + PAIRS - 1 < P + IS + A, True)
    expect("neutral port-B reads end before the next event's writes", N0 + W + PAIRS - 1 < P + IS + A + W, True)
    expect("charged queue holds what arrives before the frame", 2 * (LEAVE_FIRST - IS - C) <= QC, True)
    expect("neutral pair p in time for frame slot PAIRS + p", N0 + W + B <= LEAVE_FIRST + PAIRS, True)
    expect("cluster reader done before the store is written again", N0 + PAIRS < 2 * P + 1, True)

    # two full events at the full rate: one link a cluster, then both lanes
    # of every pair on two clusters of bank 0
    aims = (0, 2, 4, 6, 2, 4, 6, 0)
    full = []
    for k, pattern in enumerate((range(8), aims)):
        clusters = [cluster_at(j // 8, j % 8, 60000 + j) for j in range(MAX_ITEMS)]
        tracks = [track_at(j // 8, pattern[j % 8], 1 + j % 50) for j in range(MAX_ITEMS)]
        full.append((8 + P * k, tracks, clusters))
    try:
        linker, outputs = run_events(full)
    except ScheduleError as error:
        expect("two full events at the full rate", str(error), None)
    else:
        for number, (start, _, _) in enumerate(full):
            event = linker.events_log[number]
            neutrals = sorted((cycle - start, cluster.rank) for cycle, owner, cluster in linker.activity["neutrals"]
                              if owner is event)
            charged = sorted((cycle - start, track.index) for cycle, owner, track in linker.activity["charged"]
                             if owner is event)
            expect(f"event {number}: neutral arrivals", neutrals,
                   [(N0 + W + rank // 2 + B, rank) for rank in range(MAX_ITEMS)])
            expect(f"event {number}: charged arrivals", charged,
                   [(IS + index // 2 + C, index) for index in range(MAX_ITEMS)])
            seen = [(pin - start, valid, halves) for pin, valid, halves in pin_candidates(outputs)
                    if start + FRAME_FIRST <= pin <= start + L]
            expect(f"event {number}: charged pins", [(pin, valid) for pin, valid, halves in seen[:PAIRS]],
                   [(FRAME_FIRST + p, 3) for p in range(PAIRS)])
            expect(f"event {number}: neutral pins", [(pin, halves) for pin, _, halves in seen[PAIRS:]],
                   [(FRAME_FIRST + PAIRS + p, [(TYPE_NEUTRAL, (p // 4) << 4 | 2 * p % 8),
                                               (TYPE_NEUTRAL, (p // 4) << 4 | (2 * p + 1) % 8)])
                    for p in range(PAIRS)])
            expect(f"event {number}: cand_last", outputs[start + L] >> 130 & 1, 1)
        expect("charged queue peak of full events", linker.held_peak[0], QC)
        expect("cluster FIFO peak of a full event", linker.events_log[0].stats["fifo_peak"], 2 * READ_LEAD)
        expect("shared clusters of the bank 0 event", linker.events_log[1].stats["shared"], 64)
        expect("pt of the bank 0 event", pin_neutrals(outputs, full[1][0])[0x02],
               60002 - 2 - 5)

    # T odd and C odd: the last pair has one track and one rank
    odd = [(8, [track_at(3, s, 10 + s) for s in range(5)], [cluster_at(3, s) for s in range(3)])]
    linker, outputs = run_events(odd)
    expect("five tracks, three clusters", [(pin - 8, valid) for pin, valid, _ in pin_candidates(outputs)],
           [(FRAME_FIRST, 3), (FRAME_FIRST + 1, 3), (FRAME_FIRST + 2, 1),
            (N0 + W + B + 1, 3), (N0 + W + B + 2, 1)])
    expect("lone last rank keeps its pair's time",
           [cycle - 8 for cycle, _, _ in linker.activity["neutrals"]], [N0 + W + B] * 2 + [N0 + W + B + 1])

    # no items at all
    linker, outputs = run_events([(8, [], [])])
    expect("empty event", (pin_candidates(outputs), outputs[8 + L] >> 130 & 1, linker.port_use), ([], 1, {}))

    # Lane 0 links to slot 0 of bin 7 at distances 1, 2, 3 and 4, and both
    # lanes meet on slot 1 in one pair. Track k has pT 10 + k.
    lanes = [(0, None), (0, None), (None, None), (0, None), (None, None), (None, None), (0, None),
             (None, None), (None, None), (None, None), (0, None), (1, 1), (2, 3)]
    tracks = [track_at(7, 0 if slot is None else slot, 10 + k, quality=0 if slot is None else 15)
              for k, slot in enumerate(aim for pair in lanes for aim in pair)]
    linker, outputs = run_events([(8, tracks, [cluster_at(7, s) for s in range(4)])])
    event = linker.events_log[0]
    expect("forwarding distances of one lane", event.stats["forwards"], [0, 1, 1, 1])
    expect("both lanes on one cluster", (event.stats["merged"], event.ranked[1].partial),
           (1, [[32, 1], [33, 1]]))
    expect("neutrals of the forwarding event", pin_neutrals(outputs, 8),
           {0x70: 60000 - 90, 0x71: 60000 - 65, 0x72: 60000 - 34, 0x73: 60000 - 35})

    # Pairs 61 to 63 of a full event link to ranks 0, 2 and 4 while the
    # pass reads them on port A, so the reads take the sums in flight.
    clusters = [cluster_at(j // 8, j % 8) for j in range(MAX_ITEMS)]
    tracks = [track_at(j // 8, j % 8, 5, quality=0) for j in range(MAX_ITEMS - 6)]
    tracks += [track_at(0, slot, 100 + slot) for slot in (0, 3, 2, 0, 0, 4)]
    linker, outputs = run_events([(8, tracks, clusters)])
    event = linker.events_log[0]
    expect("neutral reads of sums in flight", event.stats["neutral_forwards"], [0, 1, 1, 2])
    late = {(cycle - 8, bank, cluster.rank): distance for cycle, bank, port, owner, cluster, distance
            in linker.activity["neutral_reads"] if port == "A" and cycle - 8 < N0 + 3 and distance}
    expect("in-flight reads by cycle, bank and rank", late,
           {(N0, 0, 0): 1, (N0, 1, 0): 2, (N0 + 1, 0, 2): 3, (N0 + 2, 1, 4): 3})
    neutral_pts = pin_neutrals(outputs, 8)
    expect("pt of the ranks linked last", [neutral_pts[link] for link in range(5)],
           [60000 - 300, 60000, 60000 - 102, 60000 - 103, 60000 - 104])

    # Three clusters in each even bin put the last rank of each and the
    # first of the next in one cluster store SRAM, seven times. The reader
    # then takes one rank every other cycle up to N0, so 12 are held.
    clusters = [cluster_at(b, s) for b in range(0, BINS, 2) for s in range(3)]
    clusters += [cluster_at(15, s) for s in range(CLU_SLOTS)]
    linker, outputs = run_events([(8, [], clusters)])
    event = linker.events_log[0]
    expect("same-SRAM reads of the cluster reader", (event.stats["reader_singles"], event.stats["fifo_peak"]),
           (7, 3 * READ_LEAD // 2))

    # SHARED_CLUSTERS counts pair 1's shared rank 3 in its arrival cycle
    tracks = [track_at(4, 3, 7), track_at(4, 3, 9)]
    clusters = [cluster_at(4, s) for s in range(4)]
    counted = []
    for length in (8 + N0 + W + 1 + SHARED_DELAY, 8 + N0 + W + 1 + SHARED_DELAY + 1):
        linker, _ = run_events([(8, tracks, clusters)], length)
        counted.append(linker.counters[SHARED_CLUSTERS])
    expect("SHARED_CLUSTERS counting cycle", counted, [0, 1])

def self_test(wrong=False):
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # phi wrap
    expect("dphi 715 - (-715)", delta_phi(715, -715), -10)
    expect("dphi -715 - 715", delta_phi(-715, 715), 10)
    expect("dphi 719 - (-720)", delta_phi(719, -720), -1)
    expect("dphi -720 - 719", delta_phi(-720, 719), 1)
    expect("dphi 719 - 0", delta_phi(719, 0), 719)
    expect("dphi -720 - 0", delta_phi(-720, 0), -720)
    expect("dphi 360 - (-360)", delta_phi(360, -360), 720 if wrong else -720)
    expect("deta 1023 - (-1024)", delta_eta(1023, -1024), 2047)

    # tie-break by window index
    config = Config(default_registers())
    track = Track(0, 100, 0, 0, 5)
    left = Cluster(0, 50, -3, 4, bin=0, slot=3)
    right = Cluster(0, 50, 3, -4, bin=1, slot=0)
    nearer = Cluster(0, 50, 1, 1, bin=2, slot=0)
    expect("tie goes to lower index", best_link(config, [left, right], track), left)
    expect("smaller d2 wins", best_link(config, [left, right, nearer], track), nearer)
    expect("quality below QUAL_MIN", best_link(config, [left], Track(0, 1, 0, 0, 0)), None)

    # bin count rule with unordered edges
    registers = default_registers()
    registers[REG_EDGE + 4 * 3] = 1000
    expect("bin of eta 0, one edge moved up", Config(registers).bin_of(0), 7)

    try:
        schedule_self_test(expect)
    except ScheduleError as error:
        expect("schedule runs", str(error), None)

    # memory test start rules and status
    def test_run(markers, write, reads=(), data=1, length=5600):
        stim = [0] * length
        for cycle in markers:
            stim[cycle] = InputWord(trk_start=1, clu_start=1).pack()
        accesses = [Access(write, "write", REG_MBIST_CTRL, data, timed=True)]
        accesses += [Access(cycle, "read", REG_MBIST_STATUS, timed=True) for cycle in reads]
        linker = Linker()
        linker.run(stim, sorted(accesses, key=lambda access: access.cycle), length)
        return (accesses[0].kind, linker.counters[EVENTS], linker.counters[START_IGNORED],
                [access.data for access in accesses[1:]])

    expect("start write one cycle before the markers", test_run([100], 99)[:3], (1, 0, 1))
    expect("start write with the markers", test_run([100], 100)[:3], (3, 1, 0))
    expect("start write one cycle after the markers", test_run([100], 101)[:3], (3, 1, 0))
    expect("start write 224 cycles after an event", test_run([100], 324)[0], 3)
    expect("start write 225 cycles after an event", test_run([100], 325)[0], 1)
    expect("start write with bit 0 clear", test_run([], 20, [60], data=2)[3], [0])
    expect("status through a run", test_run([], 20, [21, 5151, 5152])[3], [0x20000, 0x20000, 0x10000])
    expect("status of an inverted run", test_run([], 20, [5152], data=3)[3], [0x13FFF])
    expect("markers at the end of a run", test_run([5151, 5152], 20)[1:3], (1, 1))

    # Formatter with event 0 from cycle 0 and event 1 from cycle 128.
    # Candidates are given as (event, word), first those held in the two
    # queues, then the arrivals of each step. Returns each step's
    # (cand_last, cand_valid, low word, high word) and NEUTRALS_DROPPED.
    def formatter(steps, held=((), ())):
        linker = Linker()
        events = [Event(0, 0, config), Event(1, 128, config)]
        linker.live.extend(events)
        linker.charged_queue.extend((events[k], word) for k, word in held[0])
        linker.neutral_queue.extend((events[k], word) for k, word in held[1])
        seen = []
        try:
            for cycle, charged, neutrals in steps:
                word = linker.formatter_cycle(cycle, [(events[k], w) for k, w in charged],
                                              [(events[k], w) for k, w in neutrals])
                seen.append((word >> 130 & 1, word >> 128 & 3, word & 0xFFFF, word >> 64 & 0xFFFF))
        except ScheduleError:
            return "error"
        return seen, linker.counters[NEUTRALS_DROPPED]

    charged_four = [(0, 0xC1), (0, 0xC2), (0, 0xC3), (0, 0xC4)]
    neutral_six = [(0, 0xA1 + k) for k in range(6)]
    expect("arrivals before the frame wait, then leave in their cycle",
           formatter([(95, [(0, 0xC1)], []), (96, [(0, 0xC2)], []), (97, [(0, 0xC3)], [(0, 0xA1)])]),
           ([(0, 0, 0, 0), (0, 3, 0xC1, 0xC2), (0, 3, 0xC3, 0xA1)], 0))
    expect("charged candidates ahead of neutrals",
           formatter([(150, [(0, 0xC1)], [(0, 0xA4)]), (151, [(0, 0xC2), (0, 0xC3)], []), (152, [], []),
                      (153, [], []), (154, [], [])], held=((), neutral_six[:3])),
           ([(0, 3, 0xC1, 0xA1), (0, 3, 0xC2, 0xC3), (0, 3, 0xA2, 0xA3), (0, 1, 0xA4, 0), (0, 0, 0, 0)], 0))
    expect("neutrals left at the frame end", formatter([(223, [], [(0, 0xA6)])], held=((), neutral_six[:5])),
           ([(1, 3, 0xA1, 0xA2)], 4))
    expect("next event waits for its frame",
           formatter([(219, [(1, 0xC5), (1, 0xC6)], []), (220, [], []), (223, [], []), (224, [], [])],
                     held=((), neutral_six[:3])),
           ([(0, 3, 0xA1, 0xA2), (0, 1, 0xA3, 0), (1, 0, 0, 0), (0, 3, 0xC5, 0xC6)], 0))
    expect("charged queue full", formatter([(200, [(1, 0xC5)], [])], held=([(1, 0xC6)] * (QC - 1), ())),
           ([(0, 0, 0, 0)], 0))
    expect("charged queue past full", formatter([(200, [(1, 0xC5)], [])], held=([(1, 0xC6)] * QC, ())), "error")
    expect("neutral queue full", formatter([(150, [], neutral_six[:2])], held=((), [(0, 0xA7)] * QN)),
           ([(0, 3, 0xA7, 0xA7)], 0))
    expect("neutral queue past full", formatter([(150, [], neutral_six[:3])], held=((), [(0, 0xA7)] * QN)),
           "error")
    expect("charged candidate left at the frame end", formatter([(223, [], [])], held=(charged_four[:3], ())),
           "error")
    expect("arrival after the frame", formatter([(224, charged_four[:1], [])]), "error")
    return failures


if __name__ == "__main__":
    problems = self_test(wrong="--wrong" in sys.argv)
    for problem in problems:
        print("FAIL", problem)
    print("self-test", "failed" if problems else "passed")
    sys.exit(1 if problems else 0)
