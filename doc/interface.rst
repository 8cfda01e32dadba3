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
block sends one charged candidate for every held track and one neutral
candidate for every cluster whose energy exceeds the summed pT of its linked
tracks by more than a programmable threshold. The candidates of an event
leave in a fixed frame of 128 cycles that ends exactly 224 cycles after the
event's first input cycle.

This document states everything that can be seen at the ports and
registers. The cycle schedule in section 6 is exact, because it fixes the
cycle and the order of every candidate at the pins.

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

Items are counted into their bins in order of arrival, the low half of a
word before the high half. A bin holds 32 tracks and 12 clusters. An item
that finds its bin full is dropped and counted in ``TRK_BIN_OVERFLOW`` or
``CLU_BIN_OVERFLOW``. Let ``t_b`` and ``c_b`` be the numbers of tracks and
clusters held in bin ``b``, and ``n_t`` and ``n_c`` the numbers held in the
event, at most 128 each.

The held tracks of an event are numbered in order of arrival, from 0 to
``n_t - 1``, whatever their bins. This number is the track index ``i``.
Tracks are linked, and their charged candidates sent, in index order.

The held clusters of bin ``b`` take slots 0 to ``c_b - 1`` in order of
arrival. The cluster in slot ``s`` of bin ``b`` has the rank ``base_b +
s``, where ``base_b`` is the sum of ``c_b'`` over the bins ``b'`` below
``b``. The ranks run from 0 to ``n_c - 1`` in order of bin, then slot.
Clusters are decided, and their neutral candidates sent, in rank order.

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

The sum of a cluster is the sum of the pT of the tracks linked to it, and
its count is the number of those tracks. Both start at 0 for every event.

A neutral candidate is sent for cluster C when ``C.et > sum + NEU_ET_MIN``,
with ``pt = C.et - sum``. ``SHARED_CLUSTERS`` counts the clusters whose
count is 2 or more when the neutral pass decides them, whether or not a
neutral is sent.

6 Cycle schedule
================

6.1 Overview
------------

All times in this section are event cycles of ``clk``, counted from the
event's start cycle. Times name the cycle in which an action takes effect
inside the block. An input word on the pins in cycle ``n`` is seen inside in
cycle ``n+1``, and an output register loaded in cycle ``y`` is on the pins
in cycle ``y+1``. A register, array entry or SRAM word written in cycle
``y`` holds the new value from cycle ``y+1``.

Every time of the schedule is fixed and follows from the constants in the
table below. No time depends on the contents of an event. The constants
keep the bounds of section 6.7.

.. table:: Schedule constants

   =============  =======  ===========================================================
   Name           Value    Meaning
   =============  =======  ===========================================================
   ``P``          128      event interval
   ``L``          224      event cycle of ``cand_last`` on the pins
   ``DW``         6        pin cycle of a cluster to its write into the window array
   ``IS``         70       first pick cycle, ``64 + DW``
   ``A``          15       pick cycle to the port-A read of the link's partial sum
   ``W``          3        port-A read to port-B write of an accumulator update
   ``C``          14       pick cycle to arrival of the charged candidate at the
                           formatter
   ``N0``         149      first port-A read of the neutral pass, ``IS + A + 64``
   ``B``          5        port-B read of a neutral pair to arrival of its neutrals
                           at the formatter
   ``READ_LEAD``  8        start of the cluster reader ahead of ``N0``
   ``QC``         24       charged queue entries in the formatter
   ``QN``         24       neutral queue entries in the formatter
   =============  =======  ===========================================================

6.2 Stores and window array
---------------------------

Track ``i`` of an event (section 4.2) is written to half ``i[0]`` of the
track store of its event parity, at address ``i[6:1]``, with its bin in
bits 55:52 of the word in place of the item's bits 55:52, which the format
holds at 0 and the block does not read. Two tracks held in one cycle have consecutive
indices and go to different SRAMs, so each SRAM takes at most one write a
cycle and the track store has no write queue. The last track of an event is
written in cycle 65.

Each held cluster is written to bank ``{bin[0], slot[0]}`` of the cluster
store of its event parity, at address ``{bin[3:1], slot[3:1]}``. Each bank
has a write queue, which holds at most 4 entries (section 6.7), so the last
cluster write lands by cycle 70.

Eta and phi of each held cluster are also written to the window array, at
the entry of its bin and slot. A cluster on the pins in cycle ``n`` is
written there in cycle ``n + DW``. The array holds 16 bins of 12 entries in
one copy for both event parities, and an entry keeps the cluster that was
written to it last. Entries at or above ``c_b`` of their bin are empty for
the event.

The counts ``c_b`` and the rank bases ``base_b`` of an event are kept for
its event parity from the end of its input until the next event of the
same parity replaces them.

6.3 Link pass
-------------

Tracks are linked in pairs, in track index order. Pair ``p``, for ``p``
from 0 to ``ceil(n_t / 2) - 1``, is picked in cycle ``IS + p``: lane 0
takes track ``2p`` and lane 1 track ``2p+1``. When ``n_t`` is odd, lane 1
is idle in the last pair. The two tracks of a pair are read from address
``p`` of the two track SRAMs ahead of their pick. No pick cycle is left
idle, so the pass ends by cycle ``IS + 63`` whatever the bins.

In its pick cycle, each lane selects from the window array the 36 entries
of bins ``b-1``, ``b`` and ``b+1`` for its track's bin ``b``, as the array
stands at the start of the cycle, and registers them with the track. Bins
-1 and 16 are empty. The lane then links the track by the rule of
section 5. The link is the cluster's bin and slot, and the cluster's rank
is ``base_bin + slot``.

A track picked in cycle ``x`` arrives at the formatter as a charged
candidate, linked or not, in cycle ``x + C``, lane 0's before lane 1's.
The charged candidates of an event therefore arrive in track index order.

6.4 Accumulators
----------------

Each lane has its own accumulator bank, and the links of lane ``k`` update
bank ``k`` alone. A bank holds a partial sum (24 bits) and count (8 bits)
for each cluster, at address ``{event parity, rank}``. The sum and count of
a cluster (section 5) are those of its two partials together.

The link of a track picked in cycle ``x`` reads its partial on port A in
cycle ``x + A`` and writes the partial plus the track's pT, and the count
plus 1, on port B in cycle ``x + A + W``. An update of an address that an
update 1 to ``W`` cycles earlier is still writing takes that update's
result in place of the read (forwarding). An address is never read on the
edge on which it is written. Each bank takes at most one link a cycle, so
links need no queue and no arbitration, and none is lost.

Each bank keeps a touched flag for each address. An accepted event start
clears the flags of its parity, and the first update of an address sets its
flag. A partial whose flag is clear is 0 and is not read from the macro.

6.5 Neutral pass
----------------

The neutral pass decides every held cluster of an event from its final sum,
in rank order and two ranks at a time. Neutral pair ``p``, for ``p`` from 0
to ``ceil(n_c / 2) - 1``, covers ranks ``2p`` and ``2p+1``. Both banks read
the partials of rank ``2p`` on port A in cycle ``N0 + p`` and those of rank
``2p+1`` on port B in cycle ``N0 + W + p``. When ``n_c`` is odd, the last
pair covers rank ``2p`` alone and keeps the same times. No read is made for
a pair beyond the last.

A port-A read in cycles ``N0`` to ``N0 + W - 1`` can meet an update of its
address that the last link pairs still have in flight. It takes the
update's result by forwarding, as an update does. Every other neutral read
finds its partials written.

The cluster items of the pass are read from the cluster store in rank
order. A cluster reader starts in cycle ``N0 - READ_LEAD``, finds the bin
and slot of each rank from the counts ``c_b`` and takes two ranks a cycle
into a FIFO. When both ranks lie in one bank of the cluster store, it
takes one rank in that cycle.

For each rank, the sum is the sum of the two partials and the count the sum
of the two counts. A neutral candidate is formed when ``et > sum +
NEU_ET_MIN``, with ``pt = et - sum`` and the cluster's bin and slot as its
link. ``NEU_ET_MIN`` is taken from the configuration copy of the event's
own parity. The neutrals of pair ``p`` arrive at the formatter in cycle
``N0 + W + B + p``, rank ``2p`` before rank ``2p+1``. ``SHARED_CLUSTERS``
counts the pair's clusters whose count is 2 or more in the same cycle,
whether or not a neutral is formed.

6.6 Formatter and output frame
------------------------------

The output frame of an event is event cycles ``L - P + 1 = 97`` to
``L = 224`` at the pins. The formatter holds a charged queue of ``QC``
entries and a neutral queue of ``QN`` entries, each in order of arrival. In
each cycle ``y`` from 96 to 223 of an event, up to two candidates of that
event leave the queues and are on the pins in cycle ``y + 1``: first those
at the head of the charged queue, then those at the head of the neutral
queue. A candidate can leave in the cycle in which it arrives. The first to
leave is on the low half of ``cand_data``, the second on the high half, and
``cand_valid`` marks the halves in use. Candidates of the next event wait
in the queues until its own frame opens.

A frame therefore carries the event's charged candidates in track index
order, followed by its neutrals in rank order. Neutrals of an event that
are still in the queue after its cycle 223 are dropped and counted in
``NEUTRALS_DROPPED`` in cycle 223. By section 6.7 this never happens.

``cand_last`` is 1 in pin cycle 224 of every accepted event, with or without
candidates in that cycle, and 0 otherwise. ``cand_valid`` is 0 outside
frames. ``cand_data`` is 0 in an unused half and outside frames.

6.7 Capacity
------------

An accepted event holds at most 128 tracks and 128 clusters, since its
input lasts 64 cycles, and it starts at least ``P`` cycles after the event
before it. Every such event keeps every candidate. This follows from the
schedule alone, with the bounds in the table below.

.. table:: Schedule bounds

   ===============================  ===========================================================
   Bound                            Keeps
   ===============================  ===========================================================
   ``64 + DW <= IS``                the event's last cluster in the window array at its
                                    first pick
   ``IS + 63 <= P + DW``            the next event's first cluster out of the window array
                                    until the event's last pick
   ``N0 = IS + A + 64``             each accumulator port to one access a cycle
   ``IS + C <= 96``                 every charged pair at the formatter by its frame slot
   ``2 * (96 - IS - C) <= QC``      the charged candidates that arrive ahead of the frame
                                    within the charged queue
   ``N0 + W + B <= 160``            the last neutral pair within the frame
   ``2 * READ_LEAD - 7 >= 2``       the cluster reader ahead of the neutral pass
   ``N0 + W + 63 < 2 * P``          the cluster store, touched flags and configuration copy
                                    of the event until its last neutral pair is decided
   ===============================  ===========================================================

Stores. The track store takes at most one write an SRAM a cycle, so the
last track is written in cycle 65, ahead of the first track read of the
link pass. For the cluster store, the writes to the even slots of one bin
exceed the writes to its odd slots by at most 1 in any run of cycles. Over
the 8 bins of one parity, one bank therefore receives at most ``w + 4`` of
the writes of ``w`` cycles, against ``w`` drained, and its queue holds at
most 4 entries. The cluster store of an event's parity is written again by
the event after the next, from its cycle 1, which is cycle ``2 * P + 1`` of
this event at the earliest.

Window array. The last cluster of an event is on the pins in cycle 63 and
in the array from cycle ``64 + DW``, which is ``IS``, the first pick. The
next event's first cluster is written in its cycle ``DW`` at the earliest,
which is cycle ``P + DW`` of this event, and is in the array from the
cycle after. The last pick, in cycle ``IS + 63 = 127 + DW``, still sees the
array of this event, with one cycle to spare. Both edges hold for every
value of ``DW``.

Accumulator ports. The accesses of one event to each bank are given in the
table below for a full event. A smaller event makes a subset of them.

.. table:: Accumulator ports of one bank

   ===============  =============================  =============================
   Access           Port A                         Port B
   ===============  =============================  =============================
   link updates     ``IS + A`` to ``N0 - 1``       ``IS + A + W`` to
                                                   ``N0 + W - 1``
   neutral reads    ``N0`` to ``N0 + 63``          ``N0 + W`` to ``N0 + W + 63``
   ===============  =============================  =============================

The next event's link updates begin on port A in cycle ``P + IS + A``,
which is ``N0 + 64``, right after this event's last neutral read, and on
port B ``W`` cycles later. The neutral reads of the event before end
likewise just ahead of this event's first update. Each port of each bank
therefore serves one access a cycle at most, and in a stream of full
events it can be busy in every cycle. The last update of an event is
written by cycle ``N0 + W - 1``, before the first port-B neutral read, so
only the port-A reads of the first ``W`` pairs can meet an update in
flight. The event parity in the address keeps consecutive events apart, and
the touched flags of an event are cleared by the start of the event after
the next, in cycle ``2 * P`` at the earliest, after its last neutral read in
``N0 + W + 63``.

Cluster reader. Ranks ``r`` and ``r+1`` lie in one cluster store bank only
when rank ``r`` is the last cluster of a bin ``b`` with ``c_b`` odd, so
that both slots are even, and rank ``r+1`` the first of the next non-empty
bin, which has the parity of ``b`` and is therefore ``b + 2`` or later.
Each such case spans two bins or more, so it occurs at most 7 times in an
event. From cycle ``N0 - READ_LEAD`` to cycle ``N0 + p - 1`` the reader
takes at least ``2 * (READ_LEAD + p) - 7`` ranks, which includes ranks
``2p`` and ``2p+1`` by the bound in the table. The FIFO holds at most
``2 * READ_LEAD`` items, reached when the reader has taken two ranks in
every cycle before ``N0``.

Frame. Charged pair ``q`` arrives at the formatter in cycle ``IS + C + q``,
no later than cycle ``96 + q`` by the bound in the table. The charged candidates of an event
therefore leave two a cycle from cycle 96 until the last, by cycle ``96 +
ceil(n_t / 2) - 1``, at most 159. Until then the charged queue holds at
most ``2 * (96 - IS - C)`` of them. The next event's charged candidates
arrive from its cycle ``IS + C``, after this event's last charged candidate
has left, and wait in the same number at most.

Neutral pair ``p`` arrives in cycle ``N0 + W + B + p``. The formatter sends
two candidates a cycle while it holds any of the event, and pair ``p``
follows at most ``n_t`` charged candidates and ``2p`` neutrals, so it
leaves by cycle ``max(N0 + W + B + p, 96 + ceil(n_t / 2) + p)``, at most
``160 + p``. The last pair, ``p = 63``, leaves by cycle 223, the last
cycle of the frame, and the neutral queue holds at most
``2 * (160 - N0 - W - B)`` neutrals, within ``QN``.

Every candidate of every accepted event therefore leaves within its frame.
``NEUTRALS_DROPPED`` never counts. ``LINKS_DROPPED`` and ``BANK_CONFLICTS``
would count a lost link and the two lanes' links on one bank, which cannot
occur, and they read 0.

7 Ordering where requests meet
==============================

The outcome of every case in which two requests meet on one address or
resource is given in the table below.

.. table:: Requests that meet

   ==============================================  ===========================================================
   Case                                            Outcome
   ==============================================  ===========================================================
   Links of both lanes in one cycle                Each updates the partial of its own lane's bank. Two links
                                                   to one cluster add to its two partials
   A link to a cluster updated 1 to ``W`` cycles   The update takes the newest partial by forwarding
   ago in the same lane
   A neutral read of a partial updated 1 to ``W``  The read takes the newest partial by forwarding
   cycles ago
   A neutral read against a link update on one     Never on one port: the link pass and the neutral pass use
   bank                                            each port in separate cycles (section 6.7)
   Consecutive ranks in one cluster store bank     The reader takes the lower rank in one cycle and the
                                                   higher in the next
   A window array write against a pick             The pick sees the array as it stands at the start of the
                                                   cycle. The next event's writes come after the event's
                                                   last pick
   A neutral against a charged candidate for a     The charged candidate takes the slot; the neutral waits
   frame slot                                      in the neutral queue
   Candidates of two events in the formatter       Each leaves only in its own frame. The next event's
                                                   candidates wait in the queues
   A store write against a store read              Never on one SRAM: writes go to the other event parity
   Two clusters to one bin in one cycle            The low half takes the lower slot
   Two tracks in one cycle                         The low half takes the lower track index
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
   6      ``NEUTRALS_DROPPED``       Neutrals of an event left in the formatter after its
                                     cycle 223. Never counts (section 6.7)
   7      ``BANK_CONFLICTS``         Never counts and reads 0, since each lane has its own
                                     accumulator bank
   8      ``SHARED_CLUSTERS``        Clusters with two or more links, in the cycle in which
                                     their neutral pair reaches the formatter
   =====  =========================  ===================================================

``START_IGNORED`` counts one for each cycle with an ignored marker on
either stream. ``SHARED_CLUSTERS`` counts up to two in a cycle. A write to
``COUNTER_CLEAR`` in the cycle in which a counter would count clears it,
and the count is lost.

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
the counters and every configuration register, programmed, committed and
active.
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
two-port accumulator SRAMs write on port B, and each of their reads is made
on port A and on port B at the same address in the same cycle.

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
start write was 1. Both read captures of an accumulator SRAM are compared.
A good macro reports 0 after a normal run and 1 after an inverted run. The
compare covers the bits that the function reads, which are the bits with a
read capture, given in the table below. A fault in any other bit cannot
change a candidate and is not reported.

.. table:: Fail bits and covered data bits

   ==========================================  ====================  ====================
   SRAM                                        Fail bit              Covered data bits
   ==========================================  ====================  ====================
   track store, parity ``p``, half ``h``       ``2p + h``            37:0 and 55:48 (46)
   cluster store, parity ``p``, bank ``b``     ``4 + 4p + b``        37:0 (38)
   accumulator bank ``b``                      ``12 + b``            31:0 (32), each port
   ==========================================  ====================  ====================

A fail bit is set when any read of its macro in the run differs in a
covered bit. The fail bits keep their values until the next start or a
core reset.
