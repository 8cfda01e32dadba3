--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -4,6 +4,7 @@
 # ===========================================================================
 
 import argparse
+import dataclasses
 import math
 import os
 import random
@@ -27,6 +28,10 @@
 # idle cycles after the last frame
 TAIL = 48
 
+# clk cycles either side of an access's window in which a racing access is
+# taken to act, for the pclk phase and the register stages of the counters
+RACE_MARGIN = 3
+
 
 # ---------------------------------------------------------------------------
 # Geometry under the reset edges
@@ -64,6 +69,8 @@
         self.next_access = 0
         self.require_clean = False
         self.release_probes = set()
+        self.release_starts = set()
+        self.racing = []
 
     def word(self, cycle):
         return self.words.setdefault(cycle, InputWord())
@@ -126,6 +133,24 @@
         self.read(cycle, address)
         return cycle
 
+    # A read or clear that meets counting on purpose. The read expects a
+    # value that the counter takes while the read may be done, and the clear
+    # gives one set of final counters for each cycle in which it may act.
+    def racing_read(self, cycle, address):
+        self.read(cycle, address)
+        self.racing.append(self.accesses[-1])
+
+    def racing_clear(self, cycle):
+        self.write(cycle, REG_CLEAR, 1)
+        self.racing.append(self.accesses[-1])
+
+    # an event whose start is the first input cycle after a core reset
+    def release_start(self, reset, length, tracks, clusters):
+        start = reset + length + model.RESET_RELEASE
+        self.event(start, tracks, clusters)
+        self.release_starts.add(start)
+        return start
+
     def core_reset(self, cycle, length):
         self.accesses.append(Access(cycle, "core_reset", data=length))
 
@@ -631,7 +656,7 @@
     case.write(clear, REG_CLEAR, 1)
     case.read(clear + 30, REG_COUNTER)
     case.read(clear + 60, REG_COUNTER + 4 * 8)
-    case.write(clear + 90, REG_COUNTER + 4 * model.RESERVED, 1)
+    case.write(clear + 90, REG_COUNTER + 4 * model.BANK_CONFLICTS, 1)
     last = clear + 90 + GUARD + 10
     tracks, clusters = sensitive_event(rng)
     case.event(last, tracks, clusters)
@@ -706,6 +731,64 @@
     return case
 
 
+# Twelve clusters in each bin, slot s at phi -660 + 110 s, and a track for
+# each lane target beside its cluster. A target of None leaves the track
+# unlinked.
+def lane_event(pairs_by_bin):
+    tracks = []
+    clusters = []
+    for b, pairs in pairs_by_bin.items():
+        clusters += [make_cluster(3000 + 10 * s, bin_eta(b), -660 + 110 * s) for s in range(12)]
+        for pair in pairs:
+            for target in pair:
+                phi = 700 if target is None else -660 + 110 * target + 3
+                tracks.append(make_track(20 + len(tracks) % 50, bin_eta(b) + 2, phi, quality=1))
+    return tracks, clusters
+
+
+def case_conflicts():
+    case = Case("conflicts", "bank conflicts against merges and drops, counter reads and clears "
+                "while it counts, core and APB resets")
+    conflicts = REG_COUNTER + 4 * model.BANK_CONFLICTS
+
+    # conflicts on both banks among merges and lone links
+    s0 = 60
+    pairs = [(0, 2), (1, 3), (4, 4), (5, 5), (6, 7), (8, None), (None, 2), (9, 11), (10, 6)]
+    case.event(s0, *lane_event({8: pairs}))
+    case.notes.append("event 0: bin 8 lane pairs (slot of lane 0, slot of lane 1) "
+                      f"{', '.join(str(pair) for pair in pairs)}; four conflicts, two merged pairs")
+
+    # a conflict in every issue cycle, alternating banks, so nothing drops
+    s1 = s0 + 128
+    alternate = [(2 * (i % 6) + i % 2, 2 * ((i + 1) % 6) + i % 2) for i in range(16)]
+    case.event(s1, *lane_event({b: alternate for b in (7, 8, 9, 10)}))
+    case.apb_reset(s1 + 110, 6)
+    case.racing_read(s1 + 132, conflicts)
+    case.racing_read(s1 + 162, conflicts)
+    case.read(s1 + 262, conflicts)
+    case.read(s1 + 292, REG_COUNTER + 4 * model.LINKS_DROPPED)
+    case.notes.append("event 1: 64 conflicts in consecutive issue cycles on banks 0 and 1 in turn; "
+                      "APB reset during them, and BANK_CONFLICTS read while it counts")
+
+    # core reset while an event waits for its sweep, and an event with
+    # conflicts from its first issue cycle in the first cycle after release
+    s2 = s1 + 360
+    case.event(s2, *lane_event({8: [(0, 2)] * 4}))
+    reset = s2 + 50
+    length = 30
+    s3 = case.release_start(reset, length, *lane_event(
+        {b: [(2 * (i % 6), 2 * ((i + 1) % 6)) for i in range(16)] for b in (7, 8, 9, 10)}))
+    case.core_reset(reset, length)
+    case.racing_read(s3 + 100, conflicts)
+    case.racing_clear(s3 + 140)
+    case.notes.append(f"event 2 is dropped by the core reset at {reset}; event 0 after it starts at {s3}, "
+                      "the first input cycle after the release")
+    case.notes.append("event 0 after the reset: 64 conflicts in consecutive issue cycles on bank 0, "
+                      "the second link of each dropped once the queue is full; COUNTER_CLEAR while "
+                      "both counters count")
+    return case
+
+
 def random_case(name, seed):
     case = Case(name, f"random events, configuration and spacing (seed {seed})")
     rng = random.Random(seed)
@@ -834,11 +917,14 @@
                 if first - 30 <= access.cycle < first or last < access.cycle < last + GUARD:
                     problems.append(f"{label} is too close to a core reset")
         first, last = access.cycle - GUARD, end + GUARD
+        if access.action == "core_reset" and end in case.release_starts:
+            last = end - 1
         if configuration_change(access) and inside(starts, first, last):
             problems.append(f"{label} is within {GUARD} cycles of a start")
         clears = access.action == "write" and access.address == REG_CLEAR and access.kind == 1
         counter_read = access.action == "read" and access.kind == 2 and access.address >= REG_COUNTER
-        if (clears or counter_read or access.action == "core_reset") and inside(counts, first, last):
+        raced = any(access is other for other in case.racing)
+        if (clears or counter_read or access.action == "core_reset") and not raced and inside(counts, first, last):
             problems.append(f"{label} is within {GUARD} cycles of a counted occurrence")
         if access.action == "core_reset" and (inside(traffic, first, last) or inside(output, first, last)):
             problems.append(f"{label} is within {GUARD} cycles of traffic")
@@ -855,9 +941,86 @@
     resets = {a.cycle + a.data + 1 for a in case.accesses if a.action == "core_reset"}
     for probe in sorted(case.release_probes - resets):
         problems.append(f"release probe at {probe} is not the last cycle before a release")
+    releases = {cycle + 1 for cycle in resets}
+    for start in sorted(case.release_starts - releases):
+        problems.append(f"release start at {start} is not the first cycle after a release")
     return problems
 
 
+# ---------------------------------------------------------------------------
+# Racing accesses
+# ---------------------------------------------------------------------------
+
+def race_window(access):
+    return access.cycle - RACE_MARGIN, access.cycle + model.ACCESS_CYCLES + RACE_MARGIN
+
+
+def racing_kind(case, action):
+    return [access for access in case.racing if access.action == action]
+
+
+# two hidden reads at the ends of each racing read's window
+def race_probes(case):
+    probes = []
+    for access in racing_kind(case, "read"):
+        first, last = race_window(access)
+        probes.append((access, Access(first, "read", access.address), Access(last, "read", access.address)))
+    return probes
+
+
+def range_problems(case, probes):
+    problems = []
+    for access, low, high in probes:
+        label = f"racing read of {model.register_name(access.address)} at {access.cycle}"
+        first, last = race_window(access)
+        for other in case.accesses:
+            clears = other.action == "write" and other.address == REG_CLEAR and other.data & 1
+            if (clears or other.action == "core_reset") and other is not access:
+                begin, end = race_window(other)
+                if begin <= last and first <= end:
+                    problems.append(f"{label} overlaps a {other.action} at {other.cycle}")
+        if access.address != REG_COUNTER + 4 * model.BANK_CONFLICTS:
+            problems.append(f"{label}: only BANK_CONFLICTS counts by one")
+        elif access.effect != access.cycle:
+            problems.append(f"{label} is held by an APB reset")
+        elif not low.data < high.data:
+            problems.append(f"{label} meets no count")
+        else:
+            access.kind = 7
+            access.data = high.data << 16 | low.data
+            access.note = f"counting, {low.data} to {high.data}"
+    return problems
+
+
+# One set of final counters for each cycle in which the racing clear may
+# act. Each must meet a count of both LINKS_DROPPED and BANK_CONFLICTS, so
+# that the two counters tell the cycle and the clear loses the count.
+def clear_outcomes(case, pristine, stim, length, outputs, counters):
+    clears = [index for index, access in enumerate(case.accesses)
+              if any(access is other for other in racing_kind(case, "write"))]
+    if not clears:
+        return [counters], []
+    if len(clears) > 1:
+        return [counters], ["more than one racing clear"]
+    index = clears[0]
+    first, last = race_window(case.accesses[index])
+    outcomes = []
+    problems = []
+    for cycle in range(first, last + 1):
+        trial = [dataclasses.replace(access) for access in pristine]
+        trial[index].cycle = cycle
+        linker = Linker()
+        if linker.run(stim, sorted(trial, key=lambda access: access.cycle), length) != outputs:
+            problems.append(f"racing clear in cycle {cycle} changes the outputs")
+        outcomes.append(linker.counters)
+    for cycle, (before, after) in enumerate(zip(outcomes, outcomes[1:]), start=first):
+        if not all(before[j] > after[j] for j in (model.LINKS_DROPPED, model.BANK_CONFLICTS)):
+            problems.append(f"racing clear at {case.accesses[index].cycle}: no count of both "
+                            f"LINKS_DROPPED and BANK_CONFLICTS in cycle {cycle}")
+            break
+    return outcomes, problems
+
+
 def event_problems(linker):
     problems = []
     for event in linker.events_log:
@@ -884,12 +1047,17 @@
     length = max(last_input + TAIL, last_start + model.L + TAIL, last_access + 80)
     case.length = length
     stim = [case.words[c].pack() if c in case.words else 0 for c in range(length)]
+    pristine = [dataclasses.replace(access) for access in case.accesses]
+    probes = race_probes(case)
+    accesses = case.accesses + [probe for _, low, high in probes for probe in (low, high)]
     try:
-        outputs = linker.run(stim, case.accesses, length)
+        outputs = linker.run(stim, sorted(accesses, key=lambda access: access.cycle), length)
+        outcomes, race_problems = clear_outcomes(case, pristine, stim, length, outputs, linker.counters)
     except model.ScheduleError as error:
         raise SystemExit(f"case {case.name}: {error}")
 
     problems = timing_problems(case, linker) + event_problems(linker)
+    problems += range_problems(case, probes) + race_problems
     for event in linker.events_log:
         if event.dropped or event in linker.live:
             continue
@@ -902,7 +1070,8 @@
     if linker.live:
         problems.append("an event is still in progress at the end")
     if case.require_clean:
-        drops = linker.counters[model.START_IGNORED:model.SHARED_CLUSTERS]
+        drops = [value for j, value in enumerate(linker.counters)
+                 if model.START_IGNORED <= j < model.SHARED_CLUSTERS and j != model.BANK_CONFLICTS]
         if any(drops):
             problems.append(f"drops in a clean case: {drops}")
     if problems:
@@ -913,24 +1082,24 @@
         "expect.hex": [f"{value:033x}" for value in outputs],
         "apb.hex": [f"{a.cycle:06x}{a.kind:01x}00{a.address:03x}{a.data & 0xFFFFFFFF:08x}"
                     for a in case.accesses] + ["F" * 20],
-        "counters.hex": [f"{value:04x}" for value in linker.counters],
-        "info.txt": info_lines(case, linker, outputs),
+        "counters.hex": [f"{value:04x}" for counters in outcomes for value in counters],
+        "info.txt": info_lines(case, linker, outputs, outcomes),
     }
     return {name: HEADER + "\n" + "\n".join(lines) + "\n" for name, lines in files.items()}
 
 
-def info_lines(case, linker, outputs):
+def info_lines(case, linker, outputs, outcomes):
     lines = [f"case {case.name}: {case.purpose}", f"pin cycles {case.length}", ""]
     lines += case.notes
     if case.notes:
         lines.append("")
     lines.append("Per event: items sent and held, links, neutrals formed, candidates sent, drops")
-    lines.append("(links in full queues and clusters without a grant by cycle 218), cycles of the")
-    lines.append("neutral pass in which a bank applied a link instead of a grant, and the first")
-    lines.append("cycle of the neutral pass.")
+    lines.append("(links in full queues and clusters without a grant by cycle 218), bank conflicts,")
+    lines.append("cycles of the neutral pass in which a bank applied a link instead of a grant, and")
+    lines.append("the first cycle of the neutral pass.")
     lines.append("")
     lines.append("event  start  trk  held  clu  held  linked  neutral  sent  link_drop  "
-                 "neu_drop  waits  issue_end15  N0")
+                 "neu_drop  conflicts  waits  issue_end15  N0")
     for event in linker.events_log:
         s = event.stats
         held_t = sum(len(t) for t in event.tracks)
@@ -940,7 +1109,7 @@
         lines.append(f"{event.number:5d}  {event.start:5d}  {s['tracks_in']:3d}  {held_t:4d}  "
                      f"{s['clusters_in']:3d}  {held_c:4d}  {s['linked']:6d}  {s['neutrals']:7d}  "
                      f"{s['sent']:4d}  {s['links_dropped']:9d}  {s['neutrals_dropped']:8d}  "
-                     f"{s['grant_waits']:5d}  {end15:>11}  {start_pass:>3}")
+                     f"{s['conflicts']:9d}  {s['grant_waits']:5d}  {end15:>11}  {start_pass:>3}")
     if case.accesses:
         lines.append("")
         lines.append("APB operations")
@@ -949,13 +1118,19 @@
                 unit = "clk" if a.action == "core_reset" else "pclk"
                 lines.append(f"  {a.cycle:6d}  {a.action} for {a.data} {unit} cycles")
             else:
-                result = {1: "OKAY", 2: "OKAY", 3: "pslverr", 4: "pslverr"}[a.kind]
+                result = {1: "OKAY", 2: "OKAY", 3: "pslverr", 4: "pslverr", 7: "OKAY"}[a.kind]
                 lines.append(f"  {a.cycle:6d}  {a.action:5s} {model.register_name(a.address):18s} "
                              f"0x{a.data:08X}  {result} {a.note}".rstrip())
     lines.append("")
-    lines.append("expected counters")
-    for name, value in zip(COUNTER_NAMES, linker.counters):
-        lines.append(f"  {name:20s} {value}")
+    if len(outcomes) == 1:
+        lines.append("expected counters")
+        for name, value in zip(COUNTER_NAMES, linker.counters):
+            lines.append(f"  {name:20s} {value}")
+    else:
+        lines.append(f"expected counters, one of {len(outcomes)} sets by the cycle of the racing clear "
+                     "(first and last set)")
+        for name, first, last in zip(COUNTER_NAMES, outcomes[0], outcomes[-1]):
+            lines.append(f"  {name:20s} {first:5d} {last:5d}")
     return lines
 
 
@@ -993,7 +1168,8 @@
     stim = [case.words[c].pack() if c in case.words else 0 for c in range(8 + model.L + 8)]
     linker.run(stim, [], len(stim))
     return {name: linker.counters[j] for j, name in enumerate(COUNTER_NAMES)
-            if model.TRK_BIN_OVERFLOW <= j < model.SHARED_CLUSTERS and linker.counters[j]}
+            if model.TRK_BIN_OVERFLOW <= j < model.SHARED_CLUSTERS and j != model.BANK_CONFLICTS
+            and linker.counters[j]}
 
 
 def capacity():
@@ -1020,6 +1196,7 @@
     "config": case_config,
     "resets": case_resets,
     "limits": case_limits,
+    "conflicts": case_conflicts,
     "random1": lambda: random_case("random1", 1),
     "random2": lambda: random_case("random2", 2),
 }
