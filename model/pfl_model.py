#!/usr/bin/env python3
# ===========================================================================
# pfl_model.py : cycle-exact reference model of the linker
# ===========================================================================

import math
import sys
from collections import deque
from dataclasses import dataclass

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

P             = 128
L             = 224
LS            = 72
IS            = 78
A             = 18
B             = 5
QL            = 16
INPUT_CYCLES  = 64
FRAME_FIRST   = L - P + 1
NEUTRAL_LAST  = L - 1 - B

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
# bin not closed, own bank applying, loader on the SRAM, other bank applying
# under a secondary read, no formatter slot, other bank's grant on the port
WAIT_REASONS = ("closed", "link", "loader", "secondary", "slots", "port")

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

    @staticmethod
    def from_word(word):
        return Cluster(word, field_of(word, 0, 16), signed(field_of(word, 16, 11), 11),
                       signed(field_of(word, 27, 11), 11))

    @property
    def link(self):
        return self.bin << 4 | self.slot


def sweep_schedule(track_counts, cluster_counts):
    issue_cycles = [max(1, math.ceil(t / 2)) for t in track_counts]
    load_cycles = [max(math.ceil(cluster_counts[2 * m] / 2), math.ceil(cluster_counts[2 * m + 1] / 2))
                   for m in range(BINS // 2)]
    load_start = [LS] + [None] * 7
    load_end = [LS + load_cycles[0] - 1] + [None] * 7
    issue_start = [IS] + [None] * 15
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
        self.secondary = [[False] * BANKS for _ in range(BINS)]
        self.neutral_order = [[], []]
        self.neutral_next = [0, 0]
        self.stats = {"tracks_in": 0, "clusters_in": 0, "charged": 0, "linked": 0,
                      "secondary": 0, "conflicts": 0, "granted": 0, "neutrals": 0,
                      "neutrals_dropped": 0, "shared": 0, "sent": 0, "queue_peak": 0,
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
        self.arrival_peak = 0
        self.events_log = []
        self.activity = {"starts": [], "counts": set(), "traffic": set(), "output": set(),
                         "test_edges": []}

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
        self.lane_arrivals = {}
        self.neutral_arrivals = {}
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
                self.lane_arrivals.setdefault(cycle + A, []).append((lane, event, track, cluster))

        # accumulator banks
        arrivals = sorted(self.lane_arrivals.pop(cycle, []), key=lambda a: a[0])
        applying = self.bank_cycle(cycle, arrivals)
        self.grant_cycle(cycle, applying)

        # formatter
        candidates = []
        for lane, event, track, cluster in arrivals:
            if cluster is None:
                word = make_candidate(track.pt, track.eta, track.phi, TYPE_UNLINKED, 0)
            else:
                word = make_candidate(track.pt, track.eta, track.phi, TYPE_LINKED, cluster.link)
                event.stats["linked"] += 1
            event.stats["charged"] += 1
            candidates.append((event, word))
        neutrals = self.neutral_arrivals.pop(cycle, {})
        for bank in range(BANKS):
            if bank in neutrals:
                candidates.append(neutrals[bank])
        return self.formatter_cycle(cycle, candidates)

    # Appends and applies of both banks in one cycle. Returns which banks
    # apply an entry.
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
                entry.event.secondary[entry.cluster.bin][home] = True
                entry.event.stats["secondary"] += 1
                if len(self.link_queue[bank]) >= QL:
                    raise ScheduleError(f"event {entry.event.number}: both link queues full in cycle {cycle}")
            self.link_queue[bank].append(entry)
            peak = max(entry.event.stats["queue_peak"], len(self.link_queue[bank]))
            entry.event.stats["queue_peak"] = peak

        applying = [bool(queue) for queue in self.link_queue]
        for queue in self.link_queue:
            if queue:
                entry = queue.popleft()
                entry.cluster.sum += sum(t.pt for t in entry.tracks)
                entry.cluster.count += len(entry.tracks)
        return applying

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

    # neutral grants of both banks, after the applies of the cycle
    def grant_cycle(self, cycle, applying):
        free = 2 - len(self.lane_arrivals.get(cycle + B, []))
        offers = [None, None]
        waits = [None, None]
        for bank in range(BANKS):
            event = self.passing_event(cycle, bank)
            if event is None:
                continue
            cluster = event.neutral_order[bank][event.neutral_next[bank]]
            secondary = event.secondary[cluster.bin][bank]
            if cycle < event.start + event.closed[cluster.bin]:
                waits[bank] = (event, "closed")
            elif applying[bank]:
                waits[bank] = (event, "link")
            elif self.loader_reading(event, cluster, cycle + 1):
                waits[bank] = (event, "loader")
            elif secondary and applying[1 - bank]:
                waits[bank] = (event, "secondary")
            else:
                offers[bank] = (event, cluster, secondary)

        grant = [offers[0] is not None and free >= 1, False]
        if offers[1] is not None:
            grant[1] = free == 2 or (free == 1 and not grant[0])
            if not grant[1]:
                waits[1] = (offers[1][0], "slots")
            elif grant[0] and (offers[0][2] or offers[1][2]):
                grant[1] = False
                waits[1] = (offers[1][0], "port")
        if offers[0] is not None and not grant[0]:
            waits[0] = (offers[0][0], "slots")

        for bank in range(BANKS):
            if waits[bank] is not None:
                event, reason = waits[bank]
                event.stats["waits"][reason][bank] += 1
            if grant[bank]:
                self.grant(cycle, bank, *offers[bank])

    def grant(self, cycle, bank, event, cluster, secondary):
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

    def formatter_cycle(self, cycle, candidates):
        pin = cycle + 1
        self.arrival_peak = max(self.arrival_peak, len(candidates))

        # The formatter has no queue, so an arrival that would need one is a
        # schedule error rather than a drop.
        if len(candidates) > 2:
            raise ScheduleError(f"{len(candidates)} candidates arrive in cycle {cycle}")
        for event, word in candidates:
            if not event.start + FRAME_FIRST <= pin <= event.start + L:
                raise ScheduleError(f"event {event.number}: candidate on the pins in cycle {pin}, "
                                    f"outside its frame {event.start + FRAME_FIRST} to {event.start + L}")

        framed = [e for e in self.live if e.start + FRAME_FIRST <= pin <= e.start + L]
        if not framed:
            return 0
        event = framed[0]
        leaving = [word for _, word in candidates]
        if leaving:
            event.stats["sent"] += len(leaving)
            if event.stats["first_pin"] is None:
                event.stats["first_pin"] = pin
            event.stats["last_pin"] = pin
        if pin == event.start + L:
            self.live.remove(event)

        valid = (1 if len(leaving) > 0 else 0) | (2 if len(leaving) > 1 else 0)
        low = leaving[0] if len(leaving) > 0 else 0
        high = leaving[1] if len(leaving) > 1 else 0
        last = 1 if pin == event.start + L else 0
        return pack_output(last, valid, low, high)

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

    # bank conflicts against merges, and entries past a full home queue
    def conflicts(targets, queued=(0, 0)):
        linker = Linker()
        event = Event(0, 0, config)
        filler = Cluster(0, 50, 0, 0, bin=9, slot=0)
        for bank in range(BANKS):
            linker.link_queue[bank].extend(LinkEntry(event, filler, [track]) for _ in range(queued[bank]))
        arrivals = [(lane, event, Track(0, 10, 0, 0, 5), cluster) for lane, cluster in enumerate(targets)]
        try:
            linker.bank_cycle(100, arrivals)
        except ScheduleError:
            return "both full"
        counted = linker.delayed_counts.get(100 + CONFLICT_DELAY, []).count(BANK_CONFLICTS)
        lengths = tuple(len(queue) for queue in linker.link_queue)
        return counted, lengths, event.secondary[4], linker.counters[LINKS_DROPPED]

    even = [Cluster(0, 50, 0, 0, bin=4, slot=slot) for slot in (0, 2)]
    odd = [Cluster(0, 50, 0, 0, bin=4, slot=slot) for slot in (1, 3)]
    expect("conflict on bank 0", conflicts(even), (1, (1, 0), [False, False], 0))
    expect("conflict on bank 1", conflicts(odd), (1, (0, 1), [False, False], 0))
    expect("merged pair", conflicts([even[0], even[0]]), (0, (0, 0), [False, False], 0))
    expect("one link on each bank", conflicts([even[0], odd[0]]), (0, (0, 0), [False, False], 0))
    expect("lane 1 past a full queue", conflicts(even, (15, 0)), (1, (15, 0), [True, False], 0))
    expect("both lanes past a full queue", conflicts(even, (16, 0)), (1, (15, 1), [True, False], 0))
    expect("odd cluster past a full queue", conflicts([odd[0]], (3, 16)), (0, (3, 15), [False, True], 0))
    expect("both queues full", conflicts([odd[0]], (16, 16)), "both full")
    probe = Cluster(0, 50, 0, 0, bin=4, slot=2)
    linker = Linker()
    linker.link_queue[0].extend(LinkEntry(Event(0, 0, config), even[0], [track]) for _ in range(16))
    linker.bank_cycle(100, [(0, Event(0, 0, config), Track(0, 33, 0, 0, 5), probe)])
    expect("secondary entry applied at once", (probe.sum, probe.count), (33, 1))

    # closing cycles and loader reads of a small event
    event = Event(0, 0, config)
    event.tracks[0] = [Track(0, 1, 0, 0, 5) for _ in range(3)]
    event.clusters[2] = [Cluster(0, 50, 0, 0, bin=2, slot=s) for s in range(3)]
    event.clusters[3] = [Cluster(0, 50, 0, 0, bin=3, slot=0)]
    event.plan()
    expect("R_0, R_14 and R_15", (event.closed[0], event.closed[14], event.closed[15]), (100, 114, 115))
    expect("loader reads of pair 1", (event.loader_reads.get(77), event.loader_reads.get(78)),
           ({(0, 0), (0, 1), (1, 0)}, {(0, 0)}))

    # grant rules of both banks in cycle 120
    def grants(free=2, applying=(False, False), secondary=(False, False), closed=100, loader=()):
        linker = Linker()
        event = Event(0, 0, config)
        clusters = [Cluster(0, 500, 0, 0, bin=3, slot=slot) for slot in (0, 1)]
        event.clusters[3] = clusters
        event.closed = [closed] * BINS
        event.neutral_order = [[clusters[0]], [clusters[1]]]
        event.secondary[3] = list(secondary)
        event.loader_reads = {121: set(loader)}
        linker.live.append(event)
        linker.lane_arrivals[125] = [None] * (2 - free)
        linker.grant_cycle(120, list(applying))
        return tuple(event.neutral_next)

    expect("both banks, two free slots", grants(), (1, 1))
    expect("one free slot goes to bank 0", grants(free=1), (1, 0))
    expect("one free slot, bank 0 applying", grants(free=1, applying=(True, False)), (0, 1))
    expect("no free slot", grants(free=0), (0, 0))
    expect("bank 0 reads a secondary sum", grants(secondary=(True, False)), (1, 0))
    expect("bank 1 reads a secondary sum", grants(secondary=(False, True)), (1, 0))
    expect("secondary read against an apply", grants(applying=(True, False), secondary=(False, True)), (0, 0))
    expect("bank 0 secondary against bank 1 apply", grants(applying=(False, True), secondary=(True, False)),
           (0, 0))
    expect("loader on the SRAM of bank 0's cluster", grants(loader=[(1, 0)]), (0, 1))
    expect("loader on another SRAM", grants(loader=[(0, 0), (0, 1)]), (1, 0) if wrong else (1, 1))
    expect("bin not closed", grants(closed=121), (0, 0))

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

    # formatter schedule checks
    def formatter_fails(start, cycle, count):
        linker = Linker()
        event = Event(0, start, config)
        linker.live.append(event)
        try:
            linker.formatter_cycle(cycle, [(event, 1)] * count)
        except ScheduleError:
            return True
        return False

    expect("two arrivals in the frame", formatter_fails(0, FRAME_FIRST - 1, 2), False)
    expect("two arrivals at cand_last", formatter_fails(0, L - 1, 2), False)
    expect("three arrivals in one cycle", formatter_fails(0, 150, 3), True)
    expect("arrival before the frame", formatter_fails(0, FRAME_FIRST - 2, 1), True)
    expect("arrival after the frame", formatter_fails(0, L, 1), True)
    return failures


if __name__ == "__main__":
    problems = self_test(wrong="--wrong" in sys.argv)
    for problem in problems:
        print("FAIL", problem)
    print("self-test", "failed" if problems else "passed")
    sys.exit(1 if problems else 0)
