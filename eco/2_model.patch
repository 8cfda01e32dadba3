--- a/model/pfl_model.py
+++ b/model/pfl_model.py
@@ -45,6 +45,12 @@
 # an APB access completes within this many clk cycles
 ACCESS_CYCLES = 25
 
+# The model counts LINKS_DROPPED in the link's arbitration cycle, although
+# the arbiter registers it before its counter. The bank-conflict flag passes
+# one register more, in pfl_regs, so the model counts it one cycle later,
+# and it lands two cycles after the link.
+CONFLICT_DELAY = 1
+
 COUNTER_NAMES = (
     "EVENTS",
     "START_IGNORED",
@@ -53,12 +59,12 @@
     "CLU_BIN_OVERFLOW",
     "LINKS_DROPPED",
     "NEUTRALS_DROPPED",
-    "RESERVED",
+    "BANK_CONFLICTS",
     "SHARED_CLUSTERS",
 )
 
 EVENTS, START_IGNORED, STRAY_ITEMS, TRK_BIN_OVERFLOW, CLU_BIN_OVERFLOW, \
-    LINKS_DROPPED, NEUTRALS_DROPPED, RESERVED, SHARED_CLUSTERS = range(9)
+    LINKS_DROPPED, NEUTRALS_DROPPED, BANK_CONFLICTS, SHARED_CLUSTERS = range(9)
 
 # ---------------------------------------------------------------------------
 # Register map
@@ -332,7 +338,7 @@
         self.neutral_order = [[], []]
         self.neutral_next = [0, 0]
         self.stats = {"tracks_in": 0, "clusters_in": 0, "charged": 0, "linked": 0,
-                      "links_dropped": 0, "granted": 0, "neutrals": 0,
+                      "links_dropped": 0, "conflicts": 0, "granted": 0, "neutrals": 0,
                       "neutrals_dropped": 0, "shared": 0, "sent": 0, "grant_waits": 0,
                       "first_pin": None, "last_pin": None}
 
@@ -416,6 +422,7 @@
         self.programmed = default_registers()
         self.committed = dict(self.programmed)
         self.counters = [0] * len(COUNTER_NAMES)
+        self.delayed_counts = {}
         self.last_start = None
         self.event_number = 0
         self.live = []
@@ -455,8 +462,7 @@
         if address in CONFIG_REGISTERS:
             return self.programmed[address]
         if address in COUNTER_ADDRESSES:
-            index = COUNTER_ADDRESSES[address]
-            return 0 if index == RESERVED else self.counters[index]
+            return self.counters[COUNTER_ADDRESSES[address]]
         return None
 
     # -----------------------------------------------------------------------
@@ -506,6 +512,9 @@
     # -----------------------------------------------------------------------
 
     def core_cycle(self, cycle):
+        for index in self.delayed_counts.pop(cycle, []):
+            self.count(cycle, index)
+
         for event in self.live:
             if cycle == event.start + LS:
                 event.plan()
@@ -561,6 +570,11 @@
         else:
             entries.extend(LinkEntry(event, cluster, [track]) for event, track, cluster in links)
 
+        # lane 1 queued behind lane 0, counted whether or not it is dropped
+        if len(entries) == 2:
+            entries[1].event.stats["conflicts"] += 1
+            self.delayed_counts.setdefault(cycle + CONFLICT_DELAY, []).append(BANK_CONFLICTS)
+
         queue = self.link_queue[bank]
         for entry in entries:
             if len(queue) >= QL:
@@ -729,6 +743,27 @@
     registers[REG_EDGE + 4 * 3] = 1000
     expect("bin of eta 0, one edge moved up", Config(registers).bin_of(0), 7)
 
+    # bank conflicts against merges, and a dropped second link
+    def conflicts(targets, queued=0):
+        linker = Linker()
+        event = Event(0, 0, config)
+        filler = Cluster(0, 50, 0, 0, bin=9, slot=0)
+        linker.link_queue[0].extend(LinkEntry(event, filler, [track]) for _ in range(queued))
+        arrivals = [(lane, event, Track(0, 10, 0, 0, 5), cluster) for lane, cluster in enumerate(targets)]
+        for bank in range(BANKS):
+            linker.bank_cycle(100, bank, arrivals)
+        counted = linker.delayed_counts.get(100 + CONFLICT_DELAY, []).count(BANK_CONFLICTS)
+        return counted, linker.counters[LINKS_DROPPED]
+
+    even = [Cluster(0, 50, 0, 0, bin=4, slot=slot) for slot in (0, 2)]
+    odd = [Cluster(0, 50, 0, 0, bin=4, slot=slot) for slot in (1, 3)]
+    expect("conflict on bank 0", conflicts(even), (1, 0))
+    expect("conflict on bank 1", conflicts(odd), (1, 0))
+    expect("merged pair", conflicts([even[0], even[0]]), (0, 0))
+    expect("one link on each bank", conflicts([even[0], odd[0]]), (0, 0))
+    expect("lane 1 dropped at a full queue", conflicts(even, queued=QL - 1), (1, 1))
+    expect("both lanes dropped", conflicts(even, queued=QL), (1, 2))
+
     # formatter schedule checks
     def formatter_fails(start, cycle, count):
         linker = Linker()
