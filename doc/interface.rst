.. ===========================================================================
.. interface.rst : ports, registers and cycle behaviour of pfl_linker
.. ===========================================================================

=====================================
pfl_linker interface specification
=====================================

1 Function
==========

``pfl_linker`` takes one event every 128 cycles of ``clk``. An event is up to
128 tracks and 128 calorimeter clusters, sent over 64 consecutive cycles.
Each track is linked to its nearest compatible cluster in eta and phi. The
block sends one charged candidate for every issued track and one neutral
candidate for every cluster whose energy exceeds the summed pT of its linked
tracks by more than a programmable threshold. The candidates of an event
leave in a fixed frame of 128 cycles that ends exactly 224 cycles after the
event's first input cycle.

This document states everything that can be seen at the ports and
registers. The cycle schedule in section 6 is exact, because it decides
which neutrals are dropped and counted.

2 Ports
=======

Every input is captured in a register at the block edge, and every output
is driven from a register. The ports are listed in the table below.

.. table:: Ports

   ========================  ====  ======  =====  ==================================================
   Port                      Dir   Width   Clock  Description
   ========================  ====  ======  =====  ==================================================
   ``clk``                   in    1       --     Core clock, 155 MHz
   ``rst_n``                 in    1       --     Core reset, active low, asserted asynchronously
   ``pclk``                  in    1       --     APB clock, 50 MHz, asynchronous to ``clk``
   ``presetn``               in    1       --     APB reset, active low, asserted asynchronously
   ``trk_valid``             in    2       clk    Track item valid, bit 0 for the low half
   ``trk_start``             in    1       clk    Event start marker on the track stream
   ``trk_data``              in    128     clk    Two track items, low half first
   ``clu_valid``             in    2       clk    Cluster item valid, bit 0 for the low half
   ``clu_start``             in    1       clk    Event start marker on the cluster stream
   ``clu_data``              in    128     clk    Two cluster items, low half first
   ``cand_valid``            out   2       clk    Candidate valid, bit 0 for the low half
   ``cand_last``             out   1       clk    Last cycle of an event's output frame
   ``cand_data``             out   128     clk    Two candidates, low half first
   ``apb_psel``              in    1       pclk   APB3 select
   ``apb_penable``           in    1       pclk   APB3 enable
   ``apb_pwrite``            in    1       pclk   APB3 write
   ``apb_paddr``             in    12      pclk   APB3 byte address
   ``apb_pwdata``            in    32      pclk   APB3 write data
   ``apb_prdata``            out   32      pclk   APB3 read data
   ``apb_pready``            out   1       pclk   APB3 ready
   ``apb_pslverr``           out   1       pclk   APB3 error
   ``scan_en``               in    1       --     Scan shift enable, 0 in functional mode
   ``test_mode``             in    1       --     Test mode, 0 in functional mode
   ``scan_in``               in    8       --     Scan chain inputs
   ``scan_out``              out   8       --     Scan chain outputs
   ========================  ====  ======  =====  ==================================================

``test_mode`` bypasses both reset synchronizers and holds every clock gate
open. ``scan_en`` selects the scan path of every scan flip-flop. Both are 0
in functional mode. In the RTL, ``scan_out`` is driven low; the chains are
stitched into the netlist after synthesis.

3 Item formats
==============

Eta and phi are signed two's-complement numbers in units of pi/720. Phi
has a period of 1,440 units and is sent in the range -720 to 719. pT and
energies are unsigned, in units of 0.25 GeV. Bits above the last field are
0. The formats are given in the table below.

.. table:: Item formats

   =========  ======================================================================================
   Item       Fields
   =========  ======================================================================================
   track      pt[15:0], eta[26:16], phi[37:27], z0[47:38], quality[51:48]
   cluster    et[15:0], eta[26:16], phi[37:27], em_et[53:38], flags[57:54]
   candidate  pt[15:0], eta[26:16], phi[37:27], type[40:38], link[48:41]
   =========  ======================================================================================

The candidate types are listed in the table below. ``link`` is
{bin[3:0], slot[3:0]} of a cluster.

.. table:: Candidate types

   ======  =================  ================  ============  =====================
   type    Candidate          pt                eta, phi      link
   ======  =================  ================  ============  =====================
   1       charged, linked    track pt          track's       linked cluster
   2       charged, unlinked  track pt          track's       0
   3       neutral            et - linked sum   cluster's     the cluster itself
   ======  =================  ================  ============  =====================

The track's z0 and quality, and the cluster's em_et and flags, are kept in
the stores with the item. Only quality takes part in linking.

4 Input protocol
================

4.1 Event start
---------------

An event starts in the cycle in which ``trk_start`` and ``clu_start`` are
both 1, provided that no event was accepted in the previous 127 cycles and
no memory test run is in progress (section 10).
That cycle is event cycle 0. The event occupies event cycles 0 to 63, and
the items of those cycles belong to it. A start marker on one stream only,
or a start marker less than 128 cycles after the last accepted start, is
ignored and counted in ``START_IGNORED``. Every valid item outside the 64
cycles of an accepted event is ignored and counted in ``STRAY_ITEMS``.
Nothing is accepted while the core domain is in reset.

Events are numbered from the first accepted start after reset. The event
parity is the event number modulo 2. The stores, the accumulators' touched
flags and the configuration copies are selected by event parity.

4.2 Binning
-----------

Each item is placed in one of 16 eta bins. Its bin is the number of
edges ``EDGE_0`` to ``EDGE_14`` that are less than or equal to its eta,
compared as signed numbers. The bin is defined by this count for every set
of edges, ordered or not.

Within a bin, items take slots in order of arrival, the low half of a word
before the high half. A bin holds 32 tracks and 12 clusters. An item that
finds its bin full is dropped and counted in ``TRK_BIN_OVERFLOW`` or
``CLU_BIN_OVERFLOW``. Let ``t_b`` and ``c_b`` be the numbers of tracks and
clusters held in bin ``b``.

5 Linking
=========

A track of bin ``b`` is compared with every cluster held in bins ``b-1``,
``b`` and ``b+1`` (the window). Bins -1 and 16 are empty. For a track T and
a cluster C:

* ``deta = T.eta - C.eta``, a 12-bit signed difference.
* ``dphi_raw = T.phi - C.phi``, a 12-bit signed difference. ``dphi`` is
  ``dphi_raw - 1440`` if ``dphi_raw`` is greater than 719, ``dphi_raw +
  1440`` if it is less than -720, and ``dphi_raw`` otherwise.
* ``d2 = deta * deta + dphi * dphi``, a 24-bit unsigned sum.

C is compatible with T when all of the following hold: ``T.quality >=
QUAL_MIN``, ``|deta| <= WIN_ETA``, ``|dphi| <= WIN_PHI`` and ``d2 <=
DR2_MAX``. T links to the compatible cluster with the smallest ``d2``. On
equal ``d2`` the cluster with the lower window index wins. The window index
is ``12 * k + slot``, where ``k`` is 0, 1 and 2 for bins ``b-1``, ``b`` and
``b+1``. A track with no compatible cluster is unlinked.

Each cluster has an accumulator that holds the sum of the pT of the tracks
whose links were applied to it (24 bits) and their count (8 bits). Both
start at 0 for every event.

A neutral candidate is sent for cluster C when ``C.et > sum + NEU_ET_MIN``,
with ``pt = C.et - sum``. ``SHARED_CLUSTERS`` counts the clusters whose
count is 2 or more when the neutral pass grants them, whether or not a
neutral is sent.

6 Cycle schedule
================

6.1 Overview
------------

All times in this section are event cycles of ``clk``, counted from the
event's start cycle. Times name the cycle in which an action takes effect
inside the block. An input word on the pins in cycle ``n`` is seen inside in
cycle ``n+1``, and an output register loaded in cycle ``y`` is on the pins
in cycle ``y+1``. The constants of the schedule are listed in the table
below.

.. table:: Schedule constants

   =========  =======  ===================================================
   Name       Value    Meaning
   =========  =======  ===================================================
   ``P``      128      event interval
   ``L``      224      event cycle of ``cand_last`` on the pins
   ``LS``     72       first cycle of the cluster loader
   ``IS``     78       first issue cycle
   ``A``      14       issue to arrival of a link at the arbiter
   ``C``      13       issue to arrival of a charged candidate at the
                       formatter
   ``B``      5        neutral grant to arrival at the formatter
   ``QL``     16       link queue entries in each accumulator bank
   ``QC``     10       charged queue entries in the formatter
   ``QN``     24       neutral queue entries in the formatter
   =========  =======  ===================================================

6.2 Sweep
---------

The sweep handles the bins in ascending order. It loads clusters two bins at
a time and issues tracks two at a time, one to each match lane.

Clusters are loaded by bin pair ``m`` (bins ``2m`` and ``2m+1``). Loading
pair ``m`` takes ``Lp_m = max(ceil(c_2m / 2), ceil(c_2m+1 / 2))`` cycles,
which is 0 for an empty pair. Pair 0 loads in cycles ``LS`` to ``LS + Lp_0 -
1``. Pair ``m`` (1 to 7) starts loading at ``load_start(m) =
max(load_end(m-1) + 1, issue_start(2m-2))``, where ``load_end(m)`` is its
last load cycle (its start minus 1 when it is empty), and ``load_start(0) =
LS``.

Bin ``b`` issues for ``I_b = max(1, ceil(t_b / 2))`` cycles, from
``issue_start(b)`` to ``issue_end(b) = issue_start(b) + I_b - 1``. In its
``i``-th issue cycle, lane 0 takes the track in slot ``2i`` and lane 1 the
track in slot ``2i+1``; a lane without a track is idle. ``issue_start(0) =
IS``, and ``issue_start(b+1) = max(issue_end(b) + 1, load_end(pair of bin
b+2) + 1)``, where the second term is absent for ``b+2`` beyond 15.

Bin ``b`` (0 to 13) departs the window at ``depart(b) = issue_start(b+2)``.
Bin 14 departs at ``issue_end(15) + 1`` and bin 15 at ``issue_end(15) +
2``.

6.3 Lanes and accumulator banks
-------------------------------

A track issued in cycle ``x`` arrives at the formatter in cycle ``x + C``
as a charged candidate, linked or not, and its link arrives at the arbiter
in cycle ``x + A``. The home bank of a cluster is accumulator bank ``slot[0]``. Each cluster has a
primary sum in its home bank and a secondary sum in the other bank, each
with its count. The sum and count of a cluster are those of its primary
and secondary together. Each bank has a link queue of ``QL`` entries. In
each cycle ``y``, the banks do the following in order.

1. Arriving links become queue entries, lane 0's first. Two links of one
   cycle to the same cluster are merged into one entry, with both pTs and
   a count of 2. An entry is appended to its home bank's queue, for the
   primary sum. An entry that finds ``QL`` entries there is appended to
   the other bank's queue instead, for the cluster's secondary sum. A
   cycle in which both lanes' links to two different clusters reach one
   home bank is counted once in ``BANK_CONFLICTS``.
2. Each bank whose queue is not empty applies its oldest entry.
3. Each bank may grant one neutral read (section 6.4), also in a cycle
   in which it applies an entry.

No link is lost. The accumulator address is ``{part, bin, slot[3:1]}``,
where ``part`` is 0 for a primary and 1 for a secondary sum. The event
parity is not part of the address but is kept with every queue entry and
update, so an update takes a sum in flight only from an update of its own
event. Each bank keeps one touched flag for each address, and the arbiter
keeps one secondary flag for each cluster, set when an entry for the
cluster's secondary sum is appended. The flags belong to one event at a
time. They are cleared at the end of that event's cycle 219 and then belong to
the next event, whose first link arrives at the earliest in cycle 220 of this
one. Entries of the older event that are still queued then set no flag and
read no sum, since its sums are not read again. Links of two consecutive events can
share a queue.

6.4 Neutrals
------------

Bin ``b`` is closed from cycle ``R_b``, after the last link that can reach
its clusters has arrived. ``R_b = issue_end(b + 1) + A + 2`` for bins 0 to
14. Bin 15 is counted from the sweep's extra issue cycle after it, so
``R_15 = issue_end(15) + A + 3``. Bank ``j`` walks the clusters with
``slot[0] = j`` in ascending order of bin, then slot, reading each cluster
item again from the cluster store. A grant of a cluster also reads its
secondary sum when the cluster's secondary flag is set.

In each cycle ``y`` up to ``L - 1 - B = 218``, bank ``j``'s next cluster,
in bin ``b``, is ready when all of the following hold.

* ``y >= R_b``.
* Bank ``j``'s queue holds no entry for a cluster of bin ``b`` of the
  event in cycle ``y``, counting the entries appended in ``y`` and the
  entry applied in ``y``.
* Bank ``j``'s read port is free: the entry that bank ``j`` applies in
  cycle ``y``, if any, does not read its sum from the macro.
* The loader does not read the cluster store SRAM of the cluster's event
  parity, bin parity and slot parity in cycle ``y + 1``. The loader reads
  pair ``m`` in cycles ``load_start(m) - 1`` to ``load_end(m) - 1``. In the
  ``i``-th of them (from 0), it reads the SRAM of bin ``2m + e`` and slot
  parity ``s`` when ``2i + s < c_2m+e``.
* If the grant reads a secondary sum, bank ``1 - j``'s queue holds no entry
  for a cluster of bin ``b`` of the event in the same sense, and its read
  port is free.

An entry applied in cycle ``y`` reads its sum from the macro when ``y`` is
at most cycle 219 of its event and an entry of its own event applied in
cycle ``y - 4`` or earlier has updated the same address. Otherwise its sum
is taken from an update in flight (distance 1 to 3), or it is 0, and the
read port is left to a grant. A grant always reads the macro.

Let ``N`` be the number of free entries of the formatter's neutral queue
in cycle ``y``: ``QN`` less the neutrals held in the queue at the start of
cycle ``y`` and the grants of cycles ``y - B`` to ``y - 1``, which arrive
from cycle ``y`` on. Bank 0 grants its next cluster when it is ready and
``N`` is 1 or more. Bank 1 grants its next cluster when it is ready and
``N`` is 2 or more, or when it is ready, ``N`` is 1 and bank 0 does not
grant.
In addition, bank 1 does not grant when bank 0's grant reads a secondary
sum, nor when its own grant reads a secondary sum and bank 0 grants.

A grant reads the sums in cycle ``y``. A read takes a sum in flight from
an update at distance 1 to 3 of its own event, as an update does, so the
sums include every entry applied before ``y``. The neutral candidate, if
any, arrives at the formatter in cycle ``y + B``. Clusters that have had
no grant by cycle 218 are counted in ``NEUTRALS_DROPPED`` in cycle 219.

6.5 Formatter and output frame
------------------------------

The output frame of an event is event cycles ``L - P + 1 = 97`` to
``L = 224`` at the pins. The formatter holds a charged queue of ``QC``
entries and a neutral queue of ``QN`` entries, each in order of arrival,
lane 0 before lane 1 and bank 0 before bank 1. In each cycle ``y`` from 96
to 223 of an event, up to two candidates of that event leave the queues and
are on the pins in cycle ``y + 1``: first those at the head of the charged
queue, then those at the head of the neutral queue. A candidate can leave
in the cycle in which it arrives. The first to leave is on the low half of
``cand_data``, the second on the high half, and ``cand_valid`` marks the
halves in use.

Charged candidates arrive from event cycle ``IS + C = 91`` to
``issue_end(15) + C``, at most 209, two at most in a cycle. Up to 10 are
held when the frame opens. After that, at most two arrive in a cycle and
they leave ahead of every neutral, so the charged queue never holds more
than ``QC`` at the end of a cycle and holds none of the event at the end of
its frame. Neutral candidates arrive from ``R_0 + B`` up to ``218 + B =
223``, one from each bank at most, and the grant rule of section 6.4 keeps
the neutral queue within ``QN``. Neutrals of an event that are still in the
queue after its cycle 223 are dropped and counted in ``NEUTRALS_DROPPED``
in cycle 223. The next event's first charged candidate arrives at its own
event cycle 91, which is cycle 219 of this event, and waits in the queue
until its frame opens.

``cand_last`` is 1 in pin cycle 224 of every accepted event, with or without
candidates in that cycle, and 0 otherwise. ``cand_valid`` is 0 outside
frames. ``cand_data`` is 0 in an unused half and outside frames.

6.6 Capacity
------------

The write queue of a track SRAM holds at most 8 entries. In any run of
cycles, the writes to the even slots of one bin exceed the writes to its odd
slots by at most 1, so over 16 bins one SRAM receives at most ``w + 8`` of
the ``2w`` writes of ``w`` cycles, against ``w`` drained. The same argument
over the 8 bins of one parity bounds each cluster bank's queue at 4. The
last cluster write therefore lands by event cycle 70 and the last track
write by cycle 74, before their first reads in cycles 71 and 78 (the bin 0
clusters are written by cycle 68, since queue 0 holds no more than 4).

The sweep ends in time, so no track goes unissued. ``I_b - 1`` is at most
``(t_b - 1) / 2`` for a bin of three or more tracks and 0 otherwise. With
128 tracks and at most 32 in a bin, at least four bins hold three or more,
so ``sum I_b <= 16 + 61 = 77``. In a cycle in which issue waits, the loader
is busy with the pair that issue waits for or an earlier one, since that
pair may start no later than the issue of the bin being left. Every cycle
from ``IS`` is therefore an issue cycle or a load cycle of pairs 1 to 7,
and ``issue_end(15) <= IS + 77 + 7 * 6 - 1 = 196``. The next event's loader
starts at event cycle 200.

The cluster store of an event is read by its loader up to
``issue_end(15)`` and by its neutral pass up to event cycle 219. The next
event's loader reads the other store bank, and the event after it writes
this bank from its event cycle 1, which is cycle 257 of this event.

No link is lost, so every sum is exact. An entry never finds both queues
full: the entries held in the two queues together grow only in a cycle in
which one bank has none after the appends, so while one queue is full the
other holds at most one entry.

Only the neutral pass of section 6.4 loses candidates. It loses them in
full events although the frame holds a slot for every candidate of a full
event, for the three reasons below.

* The first charged candidate arrives in cycle ``IS + C = 91``, five cycles
  ahead of the frame, and the first neutral in cycle ``R_0 + B``. Lanes
  that are idle for more than ten lane cycles before then (bins with an
  odd number of tracks, issue cycles of empty bins, issue cycles that wait
  for the loader) leave a frame slot empty, and a candidate of the event
  then finds no slot. This loss is set by the sweep of section 6.2 and the
  times ``C``, ``A`` and ``B``: in such an event fewer candidates can have
  reached the formatter than the frame has slots, so no grant order, grant
  rate or queue size keeps the event whole. The verification plan, section
  6.3, gives this bound for each event measured: it reaches 36 candidates
  in a full event found by search, and the same search finds 28 with a
  sweep that starts 4 cycles earlier and 19 with one that starts 8 cycles
  earlier.
* Bank ``j`` grants only clusters with ``slot[0] = j``, one a cycle, and
  not while the loader reads the cluster's SRAM. The neutral queue holds
  what the banks grant ahead of the slots, up to ``QN``.
* An update that reads the macro takes its bank's read port, and a queued
  entry of a bin holds back that bin's grants. Links that fall mostly on
  one bank's clusters delay its grants, and when they fill its queue, the
  entries that go to the other bank for secondary sums make its grants
  read both banks, which holds the other bank's grants in those cycles.

The events that lose neutrals, and how many, are given by the reference
model in the verification plan. A full event of 8 tracks and 8 clusters in
every bin loses none without links or with links spread over both banks.
With every link on clusters of bank 0 it loses 17 in bin order, and 42
when the two lanes of every issue cycle link to two different clusters
of bank 0.

7 Ordering where requests meet
==============================

The outcome of every case in which two requests meet on one address or
resource is given in the table below.

.. table:: Requests that meet

   ==============================================  ===========================================================
   Case                                            Outcome
   ==============================================  ===========================================================
   Two links to one cluster in one cycle           Merged into one update with both pTs and a count of 2
   Two links to one bank for two clusters          Lane 0's link is queued first, then lane 1's. The cycle is
                                                   counted in ``BANK_CONFLICTS``
   A link to a full link queue                     Queued in the other bank for the cluster's secondary sum
   A neutral read against a link on one bank       Both are done when the link's update reads no sum from the
                                                   macro and is not for the neutral's bin. Otherwise the link
                                                   is applied and the neutral waits
   A neutral read against a queued link of its     The neutral waits until no entry of its bin is queued
   bin
   A secondary sum read against a link on the      As a neutral read against a link on that bank
   other bank
   A neutral read of a sum updated up to 3 cycles  The read takes the newest sum by forwarding
   ago
   A neutral read against a loader read on one     The loader reads; the neutral waits for a free cycle
   cluster store SRAM
   A neutral against a charged candidate for a     The charged candidate takes the slot; the neutral waits
   frame slot                                      in the neutral queue
   Neutrals of both banks for one free neutral     Bank 0's is granted, bank 1's waits
   queue entry
   Candidates of two events in the formatter       Each leaves only in its own frame. The next event's
                                                   candidates wait in the queues
   A link to a cluster updated up to 3 cycles ago  The update reads the newest sum by forwarding
   A store write against a store read              Never on one SRAM: writes go to the other event parity
   Two items to one bin in one cycle               The low half takes the lower slot
   An APB write against an event start             The start loads the committed set as it was before the write
   A ``COMMIT`` write against an event start       The start loads the set committed before the write
   A memory test start against an event start      The event starts. The write completes with ``apb_pslverr``
   in one cycle                                    and has no effect
   A memory test start up to 224 cycles after an   The write completes with ``apb_pslverr`` and has no effect
   accepted event start
   A memory test start during a run                The write completes with ``apb_pslverr`` and has no effect
   Start markers during a run                      Ignored, one count in ``START_IGNORED`` for each cycle
   Valid items during a run                        Ignored and counted in ``STRAY_ITEMS``
   A ``COUNTER_CLEAR`` write during a run          The counters are cleared. The run and its status go on
   A read of ``MBIST_STATUS`` during a run         Bit 17 (busy) is 1, bit 16 (done) and the fail bits are 0
   A core reset during a run                       The run stops. Busy, done and the fail bits read 0
   An APB reset during a run                       The run goes on, and its status is read as usual after it
   The first start marker after a run              Accepted as after reset, with the same candidates
   ==============================================  ===========================================================

8 Configuration and status registers
====================================

8.1 Configuration sets
----------------------

The configuration registers are programmed over APB. A write of 1 to bit 0
of ``COMMIT`` copies every programmed register into the committed set in
one cycle of ``clk``. Each accepted event start copies the committed set
into the active copy of its event parity, which the event uses throughout:
binning, linking and neutrals. Programming without a commit therefore has
no effect on events.

8.2 Register map
----------------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0
and are ignored on write. The registers are listed in the table below.

.. table:: Registers

   ===========  ==================  ======  ======  ===========================  ==================================
   Address      Name                Access  Bits    Reset                        Description
   ===========  ==================  ======  ======  ===========================  ==================================
   0x000        ``ID``              RO      31:0    0x50464C31                   Block identifier
   0x004        ``COMMIT``          WO      0       0                            1 commits the programmed set
   0x008        ``COUNTER_CLEAR``   WO      0       0                            1 clears every status counter
   0x040+4i     ``EDGE_i``, i 0-14  RW      10:0    -896 + 128i                  Bin edge, signed
   0x080        ``WIN_ETA``         RW      10:0    48                           Largest ``|deta|``, unsigned
   0x084        ``WIN_PHI``         RW      10:0    48                           Largest ``|dphi|``, unsigned
   0x088        ``DR2_MAX``         RW      23:0    4608                         Largest ``d2``
   0x08C        ``QUAL_MIN``        RW      3:0     1                            Smallest track quality
   0x090        ``NEU_ET_MIN``      RW      15:0    8                            Neutral threshold above the sum
   0x0C0        ``MBIST_CTRL``      WO      1:0     0                            Memory test start and inversion
   0x0C4        ``MBIST_STATUS``    RO      17:0    0                            Memory test fail bits, done, busy
   0x100+4j     status counters     RO      15:0    0                            See the counter table
   ===========  ==================  ======  ======  ===========================  ==================================

Write-only registers read 0. A write to a read-only register, or any access
to an address not in the table, completes with ``apb_pslverr`` and has no
effect. Reads of ``EDGE_i`` return the programmed value in bits 10:0.

8.3 Status counters
-------------------

Each counter is 16 bits wide, counts up by the number of occurrences in a
cycle and holds at 0xFFFF. The counters are listed in the table below.

.. table:: Status counters

   =====  =========================  ===================================================
   j      Name                       Counts
   =====  =========================  ===================================================
   0      ``EVENTS``                 Accepted event starts
   1      ``START_IGNORED``          Start markers that did not start an event
   2      ``STRAY_ITEMS``            Valid items outside an event
   3      ``TRK_BIN_OVERFLOW``       Tracks dropped at a full bin
   4      ``CLU_BIN_OVERFLOW``       Clusters dropped at a full bin
   5      ``LINKS_DROPPED``          Never counts and reads 0, since every link is applied
   6      ``NEUTRALS_DROPPED``       Clusters that got no neutral grant by cycle 218, and
                                     neutrals left in the formatter after cycle 223
   7      ``BANK_CONFLICTS``         Cycles with links of both lanes to one bank for two
                                     clusters (release 1.3), reserved and reads 0 up to 1.2
   8      ``SHARED_CLUSTERS``        Granted clusters with two or more applied links
   =====  =========================  ===================================================

``START_IGNORED`` counts one for each cycle with an ignored marker on
either stream. A write to ``COUNTER_CLEAR`` in the cycle in which a counter
would count clears it, and the count is lost.

Up to release 1.2, counter 7 is reserved. It reads 0 and never counts. In
release 1.3 it is ``BANK_CONFLICTS``, which counts the cycles defined in
section 6.3. Only one home bank can receive both lanes' links in a cycle, so it
counts by one at most. The links that arrive in cycle ``y`` are counted in
``BANK_CONFLICTS`` in cycle ``y + 2`` if they conflict. A clear in cycle
``c`` therefore loses a conflict of cycle ``c - 2``, and a conflict of
cycle ``c - 1`` or ``c`` is counted after the clear.

9 APB interface
===============

9.1 Transfers
-------------

The slave follows APB3. An access holds ``apb_pready`` low in its access
phase until the core domain has done it, then completes in one cycle with
``apb_pready`` high. Read data is valid in that cycle. The APB side passes
each access to the core domain by a four-phase handshake (request and
acknowledge) that idles with both signals at 0.

At the rated clocks, with neither side in reset, an access takes 6
``pclk`` cycles from its setup phase to its completing cycle, also when its
setup phase follows the previous completing cycle at once. ``apb_psel`` and
``apb_penable`` are registered at the pins, so the APB side sees the setup
phase one cycle later and raises the request at the end of the first access
cycle. The request passes two ``clk`` registers and is done in the next
``clk`` cycle. Three ``clk`` cycles are shorter than one ``pclk`` cycle, so
the acknowledgment is up before the next ``pclk`` edge. It passes two
``pclk`` registers, and the completing cycle follows. The APB side returns
to idle one cycle after a completing cycle, which is the cycle in which the
next setup phase reaches it through the pin registers, so an access that
follows at once takes no longer. ``pclk`` may stop, high or low, while no
access is in progress.

9.2 Resets
----------

``rst_n`` resets the core domain: the event state, the stores' bookkeeping,
the counters (with the conflicts not yet counted in ``BANK_CONFLICTS``), and
every configuration register, programmed, committed and active.
``presetn`` resets the APB side only. Each is released through a two-stage
synchronizer in its own domain, and each domain's reset state is passed to
the other through a synchronizer.

After a core reset, the core domain sets a reset flag and takes no request
until the APB side has seen the flag, has withdrawn any request and has
acknowledged the flag. An access that is in progress when the APB side sees
the flag, or that starts while the flag or its acknowledgment is up,
completes at once with ``apb_pslverr`` and has no effect. The APB side
acknowledges the flag with its request low, and withdraws the
acknowledgment when the flag has gone.

A reset of the APB side alone leaves the core working with its
configuration. ``apb_pready`` and ``apb_pslverr`` are 0 while ``presetn``
is low, so an access waits until the APB side is out of reset. A request
that the core domain was handling when the APB side was reset completes in
the core, and its acknowledgment is withdrawn when the core sees the request
low. The APB side starts from idle, so the old request is not seen again.
An access cut by ``presetn`` is done whole or not at all. A transfer that
the master holds through ``presetn`` is taken again after the release, so
a write may be done twice.

A reset of the core alone also stops a memory test run and clears its
status. A reset of the APB side alone leaves a run going.

A reset of the core alone drops every event in progress: ``cand_valid`` and
``cand_last`` are 0 from the reset until the first frame of a new event.
Event numbering restarts at 0, and the first start after the reset is
accepted whatever came before it. When ``rst_n`` rises in pin cycle ``r``, inputs are
taken again from pin cycle ``r + 2``.
Inputs are ignored, and not counted, while ``rst_n`` or its synchronized
release is low.

10 Memory test
==============

10.1 Run
--------

A memory test run writes and reads every word of the 14 SRAMs through the
block's own macro input registers and read captures, at the speed of
``clk``. It is started over APB and needs no port beyond APB. The macros'
own test pins are not used.

Every macro runs the same March C- sequence in parallel, one operation a
cycle on addresses 0 to 255. The sequence has six elements, given in the
table below, and runs twice, first with a solid background and then with
a checkerboard. A 64-word macro does nothing for addresses 64 to 255. The
two-port accumulator SRAMs read on port A and write on port B.

.. table:: March C- elements

   =======  =========  ===================  =======================================
   Element  Order      Operations           Cycles
   =======  =========  ===================  =======================================
   0        up         write 0              256
   1        up         read 0, write 1      512
   2        up         read 1, write 0      512
   3        down       read 0, write 1      512
   4        down       read 1, write 0      512
   5        up         read 0               256
   =======  =========  ===================  =======================================

The data of a word with value ``v`` at address ``a`` is ``v`` in every bit
with the solid background. With the checkerboard, bit ``i`` of the word is
``v`` XOR ((``i`` + ``a``) modulo 2). The kit gives no bit scrambling, so
the checkerboard is logical, not physical.

10.2 Registers and timing
-------------------------

The two registers of the memory test are given in the table below.

.. table:: Memory test registers

   ==================  ======  ==================================================================
   Register, bits      Access  Function
   ==================  ======  ==================================================================
   MBIST_CTRL 0        WO      1 starts a run. A write with bit 0 at 0 has no effect
   MBIST_CTRL 1        WO      1 inverts the expected data of the run started by the same write
   MBIST_STATUS 13:0   RO      Fail bit of each macro, valid while done is 1, else 0
   MBIST_STATUS 16     RO      Done: the last run ended, cleared by the next start
   MBIST_STATUS 17     RO      Busy: a run is in progress
   ==================  ======  ==================================================================

Let ``w`` be the cycle in which a write of ``MBIST_CTRL`` with bit 0 set
is done in the core domain. The write starts a run if no event start was
accepted in cycles ``w - 224`` to ``w`` and no run is in progress. Else it
completes with ``apb_pslverr`` and has no effect. An event start in cycle
``w`` itself is accepted, so an event start and a run never begin in one
cycle. The bound of 224 cycles is the event latency, 256 with one lane.

A run that starts in cycle ``w`` reads busy from cycle ``w + 1`` to
``w + 5131``, and done from cycle ``w + 5132``. A start marker is taken as
usual from cycle ``w + 5132``. During the run the candidate stream is
idle, both start markers are ignored and counted in ``START_IGNORED``, and
valid items are ignored and counted in ``STRAY_ITEMS``. The configuration
registers, ``COMMIT`` and ``COUNTER_CLEAR`` work as usual, and
``COUNTER_CLEAR`` does not change ``MBIST_STATUS``.

After a run the SRAMs hold test data. The first event after the run is
processed with the same candidates as after a reset. Event numbering and
parity go on from before the run.

10.3 Compare and fail bits
--------------------------

Each read is compared with the expected word, inverted when bit 1 of the
start write was 1. A good macro reports 0 after a normal run and 1 after
an inverted run. The compare covers the bits that the function reads,
which are the bits with a read capture, given in the table below. A fault
in any other bit cannot change a candidate and is not reported.

.. table:: Fail bits and covered data bits

   ==========================================  ====================  ====================
   SRAM                                        Fail bit              Covered data bits
   ==========================================  ====================  ====================
   track store, parity ``p``, half ``h``       ``2p + h``            37:0 and 51:48 (42)
   cluster store, parity ``p``, bank ``b``     ``4 + 4p + b``        37:0 (38)
   accumulator bank ``b``                      ``12 + b``            31:0 (32)
   ==========================================  ====================  ====================

A fail bit is set when any read of its macro in the run differs in a
covered bit. The fail bits keep their values until the next start or a
core reset.
