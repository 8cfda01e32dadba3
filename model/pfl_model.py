#!/usr/bin/env python3
# ===========================================================================
# pfl_model.py : cycle-exact reference model of the linker
# ===========================================================================

import math
import sys
from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

P             = 128
L             = 224
LS            = 72
IS            = 78
A             = 14
C             = 13
B             = 5
QL            = 16
QC            = 10
QN            = 24
INPUT_CYCLES  = 64
FRAME_FIRST   = L - P + 1
LEAVE_FIRST   = FRAME_FIRST - 1
LEAVE_LAST    = L - 1
NEUTRAL_LAST  = L - 1 - B
FLAGS_LAST    = 219

BINS          = 16
EDGES         = 15
TRK_SLOTS     = 32
CLU_SLOTS     = 12
BANKS         = 2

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

# The bank-conflict flag passes the arbiter's register and one more in
# pfl_regs, so the model counts it one cycle after the link's arbitration
# cycle, and it lands two cycles after the link.
CONFLICT_DELAY = 1

# memory test: a run started by the write of model cycle e is busy in
# cycles e + 1 to e + TEST_BUSY_LAST and done from e + TEST_BUSY_LAST + 1,
# and refuses a start within TEST_QUIET cycles of an accepted event start
TEST_BUSY_LAST = 5131
TEST_QUIET     = 224
TEST_MACROS    = 14

# why a bank with a cluster left holds its grant in a cycle of the pass:
# bin not closed, an entry of the bin queued in the own bank or its read
# port taken by an apply, loader on the SRAM, the same on the other bank
# under a secondary read, no free neutral queue entry, other bank's grant
# on the port
WAIT_REASONS = ("closed", "link", "loader", "secondary", "queue", "port")

# An update takes a sum written 1 to 3 cycles back from the writes in
# flight, so it reads the macro only for an address that its event first
# updated 4 or more cycles back.
FORWARD_DEPTH = 3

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
    sum: int = 0
    count: int = 0
    linked_sum: int = 0
    linked_count: int = 0
    secondary: bool = False
    first_update: list = field(default_factory=lambda: [None, None])

    @staticmethod
    def from_word(word):
        return Cluster(word, field_of(word, 0, 16), signed(field_of(word, 16, 11), 11),
                       signed(field_of(word, 27, 11), 11))

    @property
    def link(self):
        return self.bin << 4 | self.slot


# The sweep of interface section 6.2. An analysis may move its first load
# and issue cycles; the design's are LS and IS.
def sweep_schedule(track_counts, cluster_counts, first_load=LS, first_issue=IS):
    issue_cycles = [max(1, math.ceil(t / 2)) for t in track_counts]
    load_cycles = [max(math.ceil(cluster_counts[2 * m] / 2), math.ceil(cluster_counts[2 * m + 1] / 2))
                   for m in range(BINS // 2)]
    load_start = [first_load] + [None] * 7
    load_end = [first_load + load_cycles[0] - 1] + [None] * 7
    issue_start = [first_issue] + [None] * 15
    issue_end = [None] * 16

    def load(pair):
        for m in range(1, pair + 1):
            if load_end[m] is None:
                load_start[m] = max(load_end[m - 1] + 1, issue_start[2 * m - 2])
                load_end[m] = load_start[m] + load_cycles[m] - 1
        return load_end[pair]

    for b in range(BINS):
        issue_end[b] = issue_start[b] + issue_cycles[b] - 1
        if b + 1 < BINS:
            following = issue_end[b] + 1
            if b + 2 < BINS:
                following = max(following, load((b + 2) // 2) + 1)
            issue_start[b + 1] = following
    load(7)

    return {"issue_start": issue_start, "issue_end": issue_end,
            "load_start": load_start, "load_end": load_end}


class Event:
    def __init__(self, number, start, config):
        self.number = number
        self.parity = number % 2
        self.start = start
        self.config = config
        self.tracks = [[] for _ in range(BINS)]
        self.clusters = [[] for _ in range(BINS)]
        self.schedule = None
        self.dropped = False
        self.issue = {}
        self.closed = None
        self.loader_reads = {}
        self.neutral_order = [[], []]
        self.neutral_next = [0, 0]
        self.stats = {"tracks_in": 0, "clusters_in": 0, "charged": 0, "linked": 0,
                      "secondary": 0, "conflicts": 0, "granted": 0, "neutrals": 0,
                      "neutrals_dropped": 0, "frame_dropped": 0, "shared": 0, "sent": 0,
                      "queue_peak": 0, "early_empty": 0,
                      "first_pin": None, "last_pin": None, "last_grant": None, "bank_last_grant": [None, None],
                      "waits": {reason: [0, 0] for reason in WAIT_REASONS}}

    def add_track(self, word):
        self.stats["tracks_in"] += 1
        track = Track.from_word(word)
        track.bin = self.config.bin_of(track.eta)
        held = self.tracks[track.bin]
        if len(held) == TRK_SLOTS:
            return False
        track.slot = len(held)
        held.append(track)
        return True

    def add_cluster(self, word):
        self.stats["clusters_in"] += 1
        cluster = Cluster.from_word(word)
        cluster.bin = self.config.bin_of(cluster.eta)
        held = self.clusters[cluster.bin]
        if len(held) == CLU_SLOTS:
            return False
        cluster.slot = len(held)
        held.append(cluster)
        return True

    def plan(self):
        self.schedule = sweep_schedule([len(t) for t in self.tracks],
                                       [len(c) for c in self.clusters])
        for b in range(BINS):
            first = self.schedule["issue_start"][b]
            last = self.schedule["issue_end"][b]
            for i in range(last - first + 1):
                lanes = [self.tracks[b][s] if s < len(self.tracks[b]) else None
                         for s in (2 * i, 2 * i + 1)]
                self.issue[self.start + first + i] = (b, lanes)
        issue_end = self.schedule["issue_end"]
        self.closed = [issue_end[b + 1] + A + 2 for b in range(BINS - 1)] + [issue_end[15] + A + 3]

        # cluster store reads of the loader, one cycle ahead of each load cycle
        counts = [len(c) for c in self.clusters]
        for m in range(BINS // 2):
            first = self.schedule["load_start"][m] - 1
            for i in range(self.schedule["load_end"][m] - self.schedule["load_start"][m] + 1):
                reads = {(e, s) for e in (0, 1) for s in (0, 1) if 2 * i + s < counts[2 * m + e]}
                self.loader_reads.setdefault(self.start + first + i, set()).update(reads)

        for bank in range(BANKS):
            self.neutral_order[bank] = [c for b in range(BINS) for c in self.clusters[b]
                                        if c.slot % 2 == bank]

    def window(self, b):
        clusters = []
        for neighbour in (b - 1, b, b + 1):
            if 0 <= neighbour < BINS:
                clusters.extend(self.clusters[neighbour])
        return clusters


@dataclass
class LinkEntry:
    event: Event
    cluster: Cluster
    tracks: list
    part: int = 0        # 0 primary sum in the home bank, 1 secondary in the other


@dataclass
class BankPort:
    queued: set          # (event, bin) of every entry in the queue, the applied one included
    reads: bool = False  # the applied entry reads its sum from the macro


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
                         "test_edges": [], "applies": [], "grants": []}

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
        self.link_queue = [deque() for _ in range(BANKS)]
        self.link_arrivals = {}
        self.charged_arrivals = {}
        self.neutral_arrivals = {}
        self.grants_at = {}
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
                elif not event.add_cluster(word.clu_data[half]):
                    self.count(cycle, CLU_BIN_OVERFLOW)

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

    def core_cycle(self, cycle):
        for index in self.delayed_counts.pop(cycle, []):
            self.count(cycle, index)

        for event in self.live:
            if cycle == event.start + LS:
                event.plan()

        # neutrals without a grant
        for event in self.live:
            if cycle == event.start + NEUTRAL_LAST + 1:
                for bank in range(BANKS):
                    missed = len(event.neutral_order[bank]) - event.neutral_next[bank]
                    event.stats["neutrals_dropped"] += missed
                    self.count(cycle, NEUTRALS_DROPPED, missed)

        # issue to the match lanes
        for event in self.live:
            issued = event.issue.get(cycle)
            if issued is None:
                continue
            b, lanes = issued
            window = event.window(b)
            for lane, track in enumerate(lanes):
                if track is None:
                    continue
                cluster = best_link(event.config, window, track)
                self.charged_arrivals.setdefault(cycle + C, []).append((lane, event, track, cluster))
                if cluster is not None:
                    self.link_arrivals.setdefault(cycle + A, []).append((lane, event, track, cluster))

        # accumulator banks
        arrivals = sorted(self.link_arrivals.pop(cycle, []), key=lambda a: a[0])
        ports = self.bank_cycle(cycle, arrivals)
        self.grant_cycle(cycle, ports)

        # formatter
        charged = []
        for lane, event, track, cluster in sorted(self.charged_arrivals.pop(cycle, []), key=lambda a: a[0]):
            if cluster is None:
                word = make_candidate(track.pt, track.eta, track.phi, TYPE_UNLINKED, 0)
            else:
                word = make_candidate(track.pt, track.eta, track.phi, TYPE_LINKED, cluster.link)
                event.stats["linked"] += 1
            event.stats["charged"] += 1
            charged.append((event, word))
        neutrals = self.neutral_arrivals.pop(cycle, {})
        return self.formatter_cycle(cycle, charged, [neutrals[bank] for bank in range(BANKS) if bank in neutrals])

    # Appends and applies of both banks in one cycle. Returns each bank's
    # queued bins and whether its apply takes the read port.
    def bank_cycle(self, cycle, arrivals):
        links = [(event, track, cluster) for lane, event, track, cluster in arrivals
                 if cluster is not None]
        entries = []
        if len(links) == 2 and links[0][2] is links[1][2]:
            entries.append(LinkEntry(links[0][0], links[0][2], [links[0][1], links[1][1]]))
        else:
            entries.extend(LinkEntry(event, cluster, [track]) for event, track, cluster in links)
        for entry in entries:
            entry.cluster.linked_sum += sum(t.pt for t in entry.tracks)
            entry.cluster.linked_count += len(entry.tracks)

        # two clusters of one home bank, counted whichever queue takes them
        if len(entries) == 2 and entries[0].cluster.slot % 2 == entries[1].cluster.slot % 2:
            entries[1].event.stats["conflicts"] += 1
            self.delayed_counts.setdefault(cycle + CONFLICT_DELAY, []).append(BANK_CONFLICTS)

        for entry in entries:
            home = entry.cluster.slot % 2
            bank = home
            if len(self.link_queue[home]) >= QL:
                bank = 1 - home
                entry.part = 1
                if cycle <= entry.event.start + FLAGS_LAST:
                    entry.cluster.secondary = True
                entry.event.stats["secondary"] += 1
                if len(self.link_queue[bank]) >= QL:
                    raise ScheduleError(f"event {entry.event.number}: both link queues full in cycle {cycle}")
            self.link_queue[bank].append(entry)
            peak = max(entry.event.stats["queue_peak"], len(self.link_queue[bank]))
            entry.event.stats["queue_peak"] = peak

        ports = []
        for bank, queue in enumerate(self.link_queue):
            port = BankPort({(entry.event, entry.cluster.bin) for entry in queue})
            if queue:
                entry = queue.popleft()
                first = entry.cluster.first_update[entry.part]
                owner = cycle <= entry.event.start + FLAGS_LAST
                if first is None and owner:
                    entry.cluster.first_update[entry.part] = cycle
                elif first is not None:
                    port.reads = owner and first < cycle - FORWARD_DEPTH
                entry.cluster.sum += sum(t.pt for t in entry.tracks)
                entry.cluster.count += len(entry.tracks)
                self.activity["applies"].append((cycle, bank, entry, owner, port.reads))
            ports.append(port)
        return ports

    def passing_event(self, cycle, bank):
        for event in self.live:
            if (event.closed is not None
                    and event.start + event.closed[0] <= cycle <= event.start + NEUTRAL_LAST
                    and event.neutral_next[bank] < len(event.neutral_order[bank])):
                return event
        return None

    def loader_reading(self, event, cluster, cycle):
        sram = (cluster.bin % 2, cluster.slot % 2)
        return any(sram in other.loader_reads.get(cycle, ()) for other in self.live
                   if other.parity == event.parity)

    # Free entries of the neutral queue for the grants of a cycle. Every
    # grant still in flight holds an entry, also one that forms no neutral.
    def neutral_room(self, cycle):
        flight = sum(self.grants_at.get(y, 0) for y in range(cycle - B, cycle))
        self.grants_at = {y: count for y, count in self.grants_at.items() if y >= cycle - 2 * B}
        return QN - len(self.neutral_queue) - flight

    # neutral grants of both banks, after the applies of the cycle
    def grant_cycle(self, cycle, ports):
        free = self.neutral_room(cycle)
        offers = [None, None]
        waits = [None, None]
        for bank in range(BANKS):
            event = self.passing_event(cycle, bank)
            if event is None:
                continue
            cluster = event.neutral_order[bank][event.neutral_next[bank]]
            secondary = cluster.secondary
            busy = [ports[j].reads or (event, cluster.bin) in ports[j].queued for j in range(BANKS)]
            if cycle < event.start + event.closed[cluster.bin]:
                waits[bank] = (event, "closed")
            elif busy[bank]:
                waits[bank] = (event, "link")
            elif self.loader_reading(event, cluster, cycle + 1):
                waits[bank] = (event, "loader")
            elif secondary and busy[1 - bank]:
                waits[bank] = (event, "secondary")
            else:
                offers[bank] = (event, cluster, secondary)

        grant = [offers[0] is not None and free >= 1, False]
        if offers[1] is not None:
            grant[1] = free >= 2 or (free == 1 and not grant[0])
            if not grant[1]:
                waits[1] = (offers[1][0], "queue")
            elif grant[0] and (offers[0][2] or offers[1][2]):
                grant[1] = False
                waits[1] = (offers[1][0], "port")
        if offers[0] is not None and not grant[0]:
            waits[0] = (offers[0][0], "queue")

        for bank in range(BANKS):
            if waits[bank] is not None:
                event, reason = waits[bank]
                event.stats["waits"][reason][bank] += 1
            if grant[bank]:
                self.grant(cycle, bank, *offers[bank])

    def grant(self, cycle, bank, event, cluster, secondary):
        self.activity["grants"].append((cycle, bank, event, cluster))
        self.grants_at[cycle] = self.grants_at.get(cycle, 0) + 1
        event.neutral_next[bank] += 1
        event.stats["granted"] += 1
        event.stats["last_grant"] = cycle - event.start
        event.stats["bank_last_grant"][bank] = cycle - event.start

        # every entry of the cluster must be applied before its read
        if (cluster.sum, cluster.count) != (cluster.linked_sum, cluster.linked_count):
            raise ScheduleError(f"event {event.number}: grant of cluster {cluster.link:#04x} in cycle "
                                f"{cycle} reads sum {cluster.sum} of {cluster.linked_sum}")
        if cluster.count >= 2:
            event.stats["shared"] += 1
            self.count(cycle, SHARED_CLUSTERS)
        if cluster.et > cluster.sum + event.config.neu_et_min:
            word = make_candidate(cluster.et - cluster.sum, cluster.eta, cluster.phi,
                                  TYPE_NEUTRAL, cluster.link)
            event.stats["neutrals"] += 1
            self.neutral_arrivals.setdefault(cycle + B, {})[bank] = (event, word)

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
            if cycle < event.start + event.closed[0] + B:
                stats["early_empty"] += 2 - len(leaving)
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
# Arithmetic self-test
# ---------------------------------------------------------------------------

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

    # bank conflicts against merges, and entries past a full home queue;
    # returns the slots of bin 4 whose secondary flag is set
    def conflicts(slots, queued=(0, 0), cycle=100):
        linker = Linker()
        event = Event(0, 0, config)
        targets = {slot: Cluster(0, 50, 0, 0, bin=4, slot=slot) for slot in slots}
        filler = Cluster(0, 50, 0, 0, bin=9, slot=0)
        for bank in range(BANKS):
            linker.link_queue[bank].extend(LinkEntry(event, filler, [track]) for _ in range(queued[bank]))
        arrivals = [(lane, event, Track(0, 10, 0, 0, 5), targets[slot]) for lane, slot in enumerate(slots)]
        try:
            linker.bank_cycle(cycle, arrivals)
        except ScheduleError:
            return "both full"
        counted = linker.delayed_counts.get(cycle + CONFLICT_DELAY, []).count(BANK_CONFLICTS)
        lengths = tuple(len(queue) for queue in linker.link_queue)
        flagged = tuple(slot for slot, cluster in sorted(targets.items()) if cluster.secondary)
        return counted, lengths, flagged, linker.counters[LINKS_DROPPED]

    expect("conflict on bank 0", conflicts((0, 2)), (1, (1, 0), (), 0))
    expect("conflict on bank 1", conflicts((1, 3)), (1, (0, 1), (), 0))
    expect("merged pair", conflicts((0, 0)), (0, (0, 0), (), 0))
    expect("one link on each bank", conflicts((0, 1)), (0, (0, 0), (), 0))
    expect("lane 1 past a full queue", conflicts((0, 2), (15, 0)), (1, (15, 0), (2,), 0))
    expect("both lanes past a full queue", conflicts((0, 2), (16, 0)), (1, (15, 1), (0, 2), 0))
    expect("odd cluster past a full queue", conflicts((1,), (3, 16)), (0, (3, 15), (1,), 0))
    expect("secondary entry in cycle 219", conflicts((1,), (3, 16), 219), (0, (3, 15), (1,), 0))
    expect("secondary entry in cycle 220", conflicts((1,), (3, 16), 220), (0, (3, 15), (), 0))
    expect("both queues full", conflicts((1,), (16, 16)), "both full")
    probe = Cluster(0, 50, 0, 0, bin=4, slot=2)
    filler = Cluster(0, 50, 0, 0, bin=4, slot=0)
    linker = Linker()
    linker.link_queue[0].extend(LinkEntry(Event(0, 0, config), filler, [track]) for _ in range(16))
    linker.bank_cycle(100, [(0, Event(0, 0, config), Track(0, 33, 0, 0, 5), probe)])
    expect("secondary entry applied at once", (probe.sum, probe.count), (33, 1))

    # closing cycles and loader reads of a small event
    event = Event(0, 0, config)
    event.tracks[0] = [Track(0, 1, 0, 0, 5) for _ in range(3)]
    event.clusters[2] = [Cluster(0, 50, 0, 0, bin=2, slot=s) for s in range(3)]
    event.clusters[3] = [Cluster(0, 50, 0, 0, bin=3, slot=0)]
    event.plan()
    expect("R_0, R_14 and R_15", (event.closed[0], event.closed[14], event.closed[15]), (96, 110, 111))
    expect("loader reads of pair 1", (event.loader_reads.get(77), event.loader_reads.get(78)),
           ({(0, 0), (0, 1), (1, 0)}, {(0, 0)}))

    # Grant rules of both banks in cycle 120. Bank 0's next cluster is in
    # bin 3 and bank 1's in bin 4. The neutral queue holds held entries,
    # and the banks granted once in each cycle of flight. Each bank's link
    # queue holds entries given as (bin, cycles back to the first update of
    # the entry's address or None, and the start of another event that owns
    # the entry); the first is applied. A neighbour is a second cluster of
    # the bin and bank, with its secondary flag set.
    def grants(held=0, flight=(), queues=((), ()), secondary=(False, False), neighbour=(False, False),
               closed=100, loader=()):
        linker = Linker()
        event = Event(0, 0, config)
        for bank in range(BANKS):
            cluster = Cluster(0, 500, 0, 0, bin=3 + bank, slot=bank)
            cluster.secondary = secondary[bank]
            event.clusters[cluster.bin] = [cluster]
            if neighbour[bank]:
                event.clusters[cluster.bin].append(Cluster(0, 500, 0, 0, bin=3 + bank, slot=bank + 2,
                                                           secondary=True))
            event.neutral_order[bank] = list(event.clusters[cluster.bin])
        event.closed = [100] * BINS
        event.closed[3:5] = [closed, closed]
        event.loader_reads = {121: set(loader)}
        linker.live.append(event)
        for bank, entries in enumerate(queues):
            for b, back, *owner in entries:
                target = Cluster(0, 500, 0, 0, bin=b, slot=2 + bank)
                if back is not None:
                    target.first_update[0] = 120 - back
                entry_event = Event(1, owner[0], config) if owner else event
                linker.link_queue[bank].append(LinkEntry(entry_event, target, [track]))
        linker.neutral_queue.extend((event, 0) for _ in range(held))
        for cycle in flight:
            linker.grants_at[cycle] = linker.grants_at.get(cycle, 0) + 1
        linker.grant_cycle(120, linker.bank_cycle(120, []))
        reasons = [next((reason for reason, banks in event.stats["waits"].items() if banks[bank]), None)
                   for bank in range(BANKS)]
        return tuple(event.neutral_next + reasons)

    # The neutral queue fills are written from QN, unlike the other
    # expectations, so that its size is set in one place.
    reading = [(9, 4)]
    expect("both banks, two free entries", grants(held=QN - 2), (1, 1, None, None))
    expect("one free entry goes to bank 0", grants(held=QN - 1), (1, 0, None, "queue"))
    expect("one free entry, bank 0's apply reads", grants(held=QN - 1, queues=(reading, ())), (0, 1, "link", None))
    expect("no free entry", grants(held=QN), (0, 0, "queue", "queue"))
    expect("grant of cycle 114 arrived", grants(held=QN - 4, flight=(114, 115, 119)), (1, 1, None, None))
    expect("grants of cycles 115 and 119 in flight", grants(held=QN - 3, flight=(114, 115, 119)),
           (1, 0, None, "queue"))
    expect("bank 0 reads a secondary sum", grants(secondary=(True, False)), (1, 0, None, "port"))
    expect("bank 1 reads a secondary sum", grants(secondary=(False, True)), (1, 0, None, "port"))
    expect("secondary flag of another cluster of the bin", grants(neighbour=(True, True)), (1, 1, None, None))
    expect("loader on the SRAM of bank 0's cluster", grants(loader=[(1, 0)]), (0, 1, "loader", None))
    expect("loader on another SRAM", grants(loader=[(0, 0), (1, 1)]),
           (1, 0, None, "loader") if wrong else (1, 1, None, None))
    expect("bin not closed", grants(closed=121), (0, 0, "closed", "closed"))

    linker = Linker()
    faint = Cluster(0, 3, 0, 0, bin=3, slot=0)
    linker.grant(116, 0, Event(0, 0, config), faint, False)
    expect("grant without a neutral holds an entry",
           (len(linker.neutral_arrivals), linker.neutral_room(120), linker.neutral_room(122)), (0, QN - 1, QN))

    # applies beside grants: first updates, forwarding distances 1 to 3, a
    # read of the macro from distance 4, and entries of an event that no
    # longer owns the flags
    expect("apply of a first update beside a grant", grants(queues=([(9, None)], ())), (1, 1, None, None))
    expect("apply forwarded from 3 back beside a grant", grants(queues=([(9, 3)], ())), (1, 1, None, None))
    expect("apply that reads blocks the grant", grants(queues=(reading, ())), (0, 1, "link", None))
    expect("apply that reads on bank 1", grants(queues=((), reading)), (1, 0, None, "link"))
    expect("apply in cycle 219 of its event reads", grants(queues=([(9, 4, -99)], ())), (0, 1, "link", None))
    expect("apply in cycle 220 of its event never reads", grants(queues=([(9, 4, -100)], ())),
           (1, 1, None, None))
    expect("applied entry of the neutral's bin", grants(queues=([(3, None)], ())), (0, 1, "link", None))
    expect("queued entry of the neutral's bin", grants(queues=([(9, None), (3, 1)], ())), (0, 1, "link", None))
    expect("queued entry of the bin of another event", grants(queues=([(9, None), (3, None, -128)], ())),
           (1, 1, None, None))

    # the same on the other bank under a secondary read
    expect("secondary read beside an apply without a read",
           grants(queues=((), [(9, 2)]), secondary=(True, False)), (1, 0, None, "port"))
    expect("secondary read against an apply that reads",
           grants(queues=((), reading), secondary=(True, False)), (0, 0, "secondary", "link"))
    expect("secondary read against a queued entry of its bin",
           grants(queues=((), [(9, None), (3, None)]), secondary=(True, False)), (0, 1, "secondary", None))
    expect("bank 1 secondary read against bank 0's apply that reads",
           grants(queues=(reading, ()), secondary=(False, True)), (0, 0, "link", "secondary"))
    expect("bank 1 secondary read beside bank 0's queued bin 3",
           grants(queues=([(9, None), (3, None)], ()), secondary=(False, True)), (0, 1, "link", None))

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
        for event in events:
            event.closed = [100] * BINS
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
    expect("charged queue full", formatter([(200, [(1, 0xC5)], [])], held=([(1, 0xC6)] * 9, ())),
           ([(0, 0, 0, 0)], 0))
    expect("charged queue past full", formatter([(200, [(1, 0xC5)], [])], held=([(1, 0xC6)] * 10, ())), "error")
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
