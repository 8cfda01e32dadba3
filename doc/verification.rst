.. ===========================================================================
.. verification.rst : verification plan of pfl_linker
.. ===========================================================================

================================
pfl_linker verification plan
================================

1 Approach
==========

The block is verified at its pins against a reference model of the
interface specification. The model (``model/pfl_model.py``) is written from
the specification alone and reproduces the value of every output in every
cycle: the frames, ``cand_valid``, ``cand_data`` and ``cand_last``, the
candidate order, every drop and every status counter. Where the
specification states that something cannot happen, the model checks it and
stops with an error. The generator
(``tests/gen_cases.py``) builds the input traffic and the APB operations of
each test case, runs the model over them and writes the expected outputs.
The self-checking testbench (``tb/pfl_linker_tb.sv``) drives the files into
the design and compares every output cycle, every APB response and the
final counters. In the runs that ask for it, the testbench also checks each
frame's neutral candidates against the neutrals that the requirements
promise, which the generator derives without the cycle schedule (section
4.5). Nothing in the model or the generator is taken from the RTL.

``python3 tests/gen_cases.py`` regenerates every case, and
``python3 tests/gen_cases.py --check`` fails when a committed file differs
from what the generator produces. Every random choice uses a fixed seed, so
the committed files are exactly reproducible. The generator needs Python
3.11 and its standard library only.

2 Reference model
=================

2.1 Structure
-------------

The model is a cycle loop over pin cycles. Event cycle ``e`` of an event
whose start markers are on the pins in cycle ``s`` is pin cycle ``s + e``,
and an output register loaded in event cycle ``y`` is on the pins in cycle
``s + y + 1``. Every time of the model follows from the schedule constants
of the interface specification, section 6.1, which the model holds under
the same names. Within one cycle the model takes the steps in the table
below, in this order.

.. table:: Steps of one model cycle

   =====  ==========================================================================
   Step   Action
   =====  ==========================================================================
   1      APB operations that take effect in this cycle
   2      Start markers, event start and ``START_IGNORED``, binning of valid items
          with their track index or slot, and the window array write of each held
          cluster listed for cycle ``n + DW``
   3      Memory test start write of this cycle: run start or refusal
   4      Counts of ``SHARED_CLUSTERS`` that fall in this cycle
   5      At event cycle 64: the pick pairs, the ranks and the cycles in which the
          cluster reader takes each rank
   6      Picks of this cycle: each lane's window from the array, the link search,
          the charged candidate listed for ``x + C`` and the update for ``x + A``
   7      Window array writes of this cycle, after the picks
   8      Neutral reads of this cycle on port A and port B, and the decision of
          each pair at its port-B read
   9      Accumulator updates of this cycle
   10     Formatter: arrivals appended to the charged and the neutral queue, up to
          two candidates of the framed event leave, neutrals dropped at the frame end
   =====  ==========================================================================

The link search follows section 5 of the interface specification, with
12-bit differences, the phi correction by 1,440 and the 24-bit ``d2``. A
lane takes its window from the model's window array, as it stands before
the writes of its pick cycle, and checks that every entry of its three bins
below ``c_b`` holds a cluster of its own event.

The model keeps two partial sums and counts for each cluster, one for each
lane, and the cycle of each lane's last update. An update 1 to ``W`` cycles
after the last one of its lane on the same cluster is counted as forwarded
at its distance, and so is a neutral read that meets an update in flight.
Every update takes port A of its lane's bank in its cycle and port B ``W``
cycles later, and every neutral read takes its port of both banks. Sums
belong to their event, so they start at 0 for every event, and the touched
flags of the interface specification, section 6.4, are not modelled
separately.

Pair ``p`` reads rank ``2p`` on port A in cycle ``N0 + p`` and rank
``2p+1`` on port B in cycle ``N0 + W + p``, and both ranks are decided in
the second cycle. Their neutrals, and the count of their shared clusters,
are listed for cycle ``N0 + W + B + p``. The cluster reader takes two ranks
a cycle from cycle ``N0 - READ_LEAD``, or one when both lie in one cluster
store bank, and the model records the cycles with one rank and the largest
number of items held in its FIFO.

The formatter keeps a charged queue and a neutral queue, each in order of
arrival (lane 0 before lane 1, rank ``2p`` before ``2p+1``). In event
cycles 96 to 223 of the framed event, up to two of its candidates leave,
first from the head of the charged queue and then from the head of the
neutral queue, and they are on the pins in the next cycle. A candidate can
leave in its arrival cycle. Candidates of the next event stay queued until
its own frame. The neutrals of the event still queued after its cycle 223
are dropped and counted in ``NEUTRALS_DROPPED`` in that cycle.

The model stops with a schedule error, and the generator fails, in the
cases listed below. Each is impossible by the interface specification,
section 6.7.

* A port of an accumulator bank is taken twice in one cycle.
* A lane's window holds an entry that is not its event's own, written too
  late or already overwritten by the next event.
* The cluster reader takes a rank after the port-A read of its pair.
* A pair is decided on a sum or count that differs from the links made to
  its cluster.
* The charged queue holds more than ``QC`` candidates, or the neutral queue
  more than ``QN``, at the end of a cycle.
* A charged candidate of an event is still queued after its cycle 223.
* A candidate arrives after its event's cycle 223.

A write done in core cycle ``w`` belongs to model cycle ``w - 1``, whose
input word the core takes in cycle ``w``. A start write of ``MBIST_CTRL``
in model cycle ``e`` is decided after the start markers of that cycle, so
an event start in ``e`` wins. The write is refused when an event start was
accepted in cycles ``e - 224`` to ``e`` or a run is in progress. Otherwise
the run reads busy in cycles ``e + 1`` to ``e + 5131`` and done from
``e + 5132``, and start markers in the busy cycles are ignored. The SRAM
models are fault-free, so the fail bits after a run are 0, or 0x3FFF after
an inverted run. Start markers and valid items during a run are counted
in ``START_IGNORED`` and ``STRAY_ITEMS``, and the first event after a run
is modelled as any other, with its event number and parity following on
from before the run.

2.2 Self-test
-------------

The model runs a self-test before the generator writes anything, and
``python3 model/pfl_model.py`` runs it alone. It checks the phi correction
at both ends of the range (``715 - (-715)`` gives ``-10``, ``360 - (-360)``
gives ``-720``), the tie between two clusters at equal ``d2`` (the lower
window index wins), the quality cut and the bin count with an unordered
edge.

It checks the constants against the bounds in the list below. The bound
of the cluster reader is checked by running, in every event of every case
(section 2.1).

* ``64 + DW <= IS`` and ``IS + 63 <= P + DW`` (window array edges).
* The link updates end on port A before ``N0`` and on port B before
  ``N0 + W``, and the neutral reads end on both ports before the next
  event's link updates.
* ``2 * (96 - IS - C) <= QC`` and ``N0 + W + B <= 160``.
* ``N0 + 64 < 2 * P + 1`` (the cluster reader ends before the store is
  written again).

It then runs small events through the whole model and checks their times
and results, as listed in the table below.

.. table:: Schedule cases of the self-test

   ========================================  =========================================================
   Events                                    Checks
   ========================================  =========================================================
   Two full events at the full rate, one     Every neutral at the formatter in ``N0 + W + B + p``
   link a cluster, then both lanes of every  and every charged candidate in ``IS + C + p``, in rank and
   pair on two bank 0 clusters               index order; charged candidates in both halves of the
                                             first 64 frame cycles and neutrals in the last 64, with
                                             their links; ``cand_last``; the charged queue reaches
                                             exactly ``QC`` and the cluster FIFO ``2 * READ_LEAD``;
                                             64 shared clusters and one ``pt`` in the second event
   5 tracks and 3 clusters                   Lane 1 idle in the last pick pair, and the lone last rank
                                             at its pair's time
   No items                                  No candidate, ``cand_last``, no accumulator access
   One lane's links to one cluster at        Forwarding at distances 1, 2 and 3 and none at 4; both
   distances 1 to 4, and both lanes on one   lanes' partials of the shared cluster; the four ``pt``
   cluster in one pair
   A full event whose last three pairs link  Neutral reads of sums in flight in ``N0`` to ``N0 + 2``,
   to clusters of bin 0                      by bank, rank and distance; the ``pt`` of ranks 0 to 4
   Three clusters in each even bin and 12    Seven cycles with one rank in the cluster reader, and a
   in bin 15                                 FIFO peak of ``3 * READ_LEAD / 2``
   Two tracks on one cluster in pair 1       ``SHARED_CLUSTERS`` counts in ``N0 + W + B + 1``, not
                                             a cycle earlier
   ========================================  =========================================================

For the memory test it checks a start write one cycle before, in and one
cycle after the cycle of an event start, 224 and 225 cycles after it, a
write with bit 0 at 0, the status in the first and last busy cycle and the
first done cycle, the fail bits of an inverted run and markers in the last
busy cycle and the cycle after.

For the formatter it checks charged candidates that arrive one cycle
before the frame and leave in its first cycle, arrivals that leave in
their own cycle, charged candidates leaving ahead of queued neutrals,
neutrals left at the frame end (two leave and four are counted in
``NEUTRALS_DROPPED``), and the next event's charged candidates waiting
while the framed event's neutrals leave. A charged queue of ``QC`` and a
neutral queue of ``QN`` at the end of a cycle pass. One candidate more in
either, a charged candidate left at the frame end and an arrival after the
frame must each raise the schedule error.

The expected times are written from the constants, so that a constant is
changed in one place. Links, sums, ``pt`` values and counts are written as
numbers. ``python3 model/pfl_model.py --wrong`` and ``python3
tests/gen_cases.py --self-test-wrong`` insert a wrong expectation, and
both must fail. On the model of this release the self-test passed, and
both wrong runs failed on the inserted expectation alone.

2.3 Readings of the specification
---------------------------------

The model takes the readings below where the specification leaves room.

* ``SHARED_CLUSTERS`` counts a pair's clusters in the cycle in which its
  neutrals reach the formatter, whether or not a neutral candidate is
  sent, on the counts of both partials together.
* The cluster reader starts exactly ``READ_LEAD`` cycles ahead of ``N0``
  and never waits, and the FIFO is taken as deep as the reader needs.
* The queue limits of ``QC`` and ``QN`` candidates are checked at the end
  of each cycle, after the candidates of the cycle have left. Up to two
  arrivals and two leaves in one cycle can therefore pass through a full
  queue.
* ``cand_data`` is 0 in every cycle outside a frame, since both halves are
  unused there.
* A start marker that is ignored while an event's items are still arriving
  does not end that event's input window.
* After a core reset, event numbers start again from 0, and the first start
  is accepted whatever the time since the last start before the reset.

3 Case files
============

Each case is a folder ``tests/cases/<case>/``. Every file is hexadecimal
text that ``$readmemh`` reads, and its first line is the comment
``// generated by tests/gen_cases.py; do not edit``. The files are listed in
the table below.

.. table:: Case files

   ================  ========  ==================================================================================
   File              Digits    Contents of one line
   ================  ========  ==================================================================================
   ``stim.hex``      66        One pin cycle: bit 261 ``trk_start``, 260:259 ``trk_valid``, 258 ``clu_start``,
                               257:256 ``clu_valid``, 255:128 ``trk_data``, 127:0 ``clu_data``
   ``expect.hex``    33        The same pin cycle: bit 130 ``cand_last``, 129:128 ``cand_valid``,
                               127:0 ``cand_data``
   ``apb.hex``       20        One operation: bits 79:56 pin cycle, 55:52 kind, 43:32 address, 31:0 data;
                               the list ends with a line of all F digits
   ``counters.hex``  4         Status counter ``j`` after the traffic, lines in counter order, one set of
                               nine for each cycle in which a racing ``COUNTER_CLEAR`` may act (section 4.1)
   ``promised.hex``  10        One promised neutral: bits 39:24 event, 23:16 ``link``, 15:0 ``pt``, in event
                               order; the list ends with a line whose bits 39:24 are 0xFFFF and 15:0 hold the
                               number of events. Written for ``fullevent`` and ``capacity`` alone (section 4.5)
   ``info.txt``      --        The case's notes, the event table of section 6.2, the APB operations and the
                               expected counters, not read by the testbench
   ================  ========  ==================================================================================

Line ``n`` of ``stim.hex`` is on the input pins during pin cycle ``n``, and
line ``n`` of ``expect.hex`` is the value of the outputs sampled just before
the rising edge that ends pin cycle ``n``. Both files have the same number
of lines, and the traffic ends with at least 48 idle cycles after the last
``cand_last``, after which the testbench reads the counters. The kinds of
APB operation are listed in the table below.

.. table:: APB operation kinds

   ====  ====================================================================
   Kind  Operation
   ====  ====================================================================
   1     Write, ``OKAY`` expected
   2     Read, ``data`` and ``OKAY`` expected
   3     Write, ``apb_pslverr`` expected
   4     Read, ``apb_pslverr`` expected
   5     Core reset: ``rst_n`` low from the pin cycle for ``data`` clk cycles
   6     APB reset: ``presetn`` low from the pin cycle for ``data`` pclk cycles
   7     Read of a counter while it counts, ``OKAY`` expected and a value from
         ``data[15:0]`` to ``data[31:16]`` (section 4.1)
   8     Timed write, ``OKAY`` expected
   9     Timed write, ``apb_pslverr`` expected
   10    Timed read, ``data`` and ``OKAY`` expected
   ====  ====================================================================

The pin cycle of a timed access is the model cycle in which it must be
done, so the core takes the access together with the input word of that
pin cycle. Section 4.3 gives how the testbench achieves this.

Operations at pin cycle 0 are made before the first stimulus line, in file
order, with the traffic idle. Every other operation starts at the first
``pclk`` rising edge after its pin cycle. Resets run beside the accesses,
so an access can start while a reset is asserted. The file is sorted by pin
cycle.

4 Test runs
===========

The sign-off bench makes one run for each case but ``capacity`` (section
4.5). The runs and what each covers are listed in the table below. Pin
cycles and event contents are those that ``python3 tests/gen_cases.py``
writes into each case's ``info.txt``.

.. table:: Test runs

   ==============  ===========  ======================================================================================
   Run             Pin cycles   Coverage
   ==============  ===========  ======================================================================================
   ``workload``    3,280        24 events exactly 128 cycles apart, 40 to 80 tracks and clusters drawn around three
                                to five jets with pileup; no drop of any kind and every ``cand_last`` 224 cycles
                                after its start
   ``forwarding``  756          Events 0 and 2: bins 8 and 9, one lane's links to one cluster at distances 1, 2, 3
                                and 4, and pairs with both lanes on one cluster; the pT of the k-th link to a cluster
                                is 2^k, so every sum shows which links it holds. Events 1 and 3: full events whose
                                last six tracks (input cycles 61 to 63) link to ranks 0, 2 and 4, so the neutral pass
                                reads those ranks on port A while their updates are in flight. Events 0 and 2 share
                                a parity, so event 2's partials start at 0 on the addresses of event 0. The generator
                                fails unless updates and neutral reads forward at every distance from 1 to ``W`` and
                                a pair puts both lanes on one cluster
   ``banks``       992          Events 0 and 2: 48 clusters of bins 0, 4, 8 and 12 in cycles 40 to 63, both
                                clusters of a cycle on one slot parity, over older clusters in the same store rows.
                                Events 3 to 5: bin counts whose odd counts and empty bins make the cluster reader take
                                one rank in 7, 3 and 7 cycles, which the generator requires
   ``full``        720          Four full events back to back: uniform and in four bins, linked and unlinked, 80
                                clusters of each four-bin event dropped at full bins; candidates on the pins and drop
                                counters add up to the items held
   ``config``      2,744        Every register programmed in mid-event with junk above its field, uncommitted
                                programming with no effect, a whole edge set with unordered and equal edges, one
                                commit between two overlapping events with the same items; read-back, write-only,
                                read-only and unmapped addresses, ``COUNTER_CLEAR``
   ``resets``      2,601        Core reset that drops an event ahead of its first pick, accesses during it and in
                                the first cycle after it, configuration back to its reset values and re-programmed;
                                APB reset during an event with a write during it and a read right after; a core reset
                                between events with a start marker and items in the last cycle before the release.
                                Last, a core reset and an event from the first input cycle after the release, with
                                the in-flight links of ``forwarding``, on the accumulator addresses of the parity
                                that the event 0 before the reset used
   ``limits``      1,784        Track and cluster bin overflow, lone, split and early start markers, stray items,
                                phi at the wrap; 128 tracks of bins 7 to 10 linked to even slots; a start exactly
                                128 cycles after the one before; window edges at bins 0 and 15 with every item in
                                the last input cycles, the last cluster in cycle 63; both lanes choosing between a
                                cluster of bin ``b`` and one in slot 8 of bin ``b+1`` at equal and at nearly equal
                                ``d2``; the last neutral pair of an event against the next event's threshold
                                (section 4.6)
   ``fullevent``   1,104        Seven full events 128 cycles apart, 8 tracks and 8 clusters in every bin. Events 0 to
                                4 carry tracks of quality 0 and clusters of et 100 to 65,535. Events 0 and 1 send
                                cycle ``k`` with the items of bin ``k/4``, events 2 to 4 the same or new items in
                                random order. In events 5 and 6, item ``j`` of each stream is in bin ``j/8``, and
                                track ``j`` lies within 2 units of cluster ``j`` and links to it (pT 1 to 200, quality
                                15, et 60,000 to 65,535). Event 5 sends items ``2k`` and ``2k+1`` in cycle ``k``, and
                                event 6 the same items in random order. Each frame must carry the 128 charged
                                candidates of the link rule and 128 neutrals, each with its cluster's et less the pT
                                linked to it, and ``NEUTRALS_DROPPED`` must stay 0. The run takes ``+promised=1``
                                (section 4.5)
   ``linkburst``   2,674        Widest windows and no thresholds. Event 0: 12 clusters of bin 7 and 16 pairs with
                                lane 0 on slot 0 and lane 1 on slot 2. Event 1: 96 tracks of bins 6 to 8, pairs 0 to
                                11 with both lanes on slots 0 to 3 in turn, pairs 12 to 23 with both on slot 5, then
                                lane 0 on slots 6 and 7 in turn and lane 1 on slot 8 every third pair and slot 9
                                otherwise. Each neutral
                                must carry 65,535 less the pT of all tracks of its cluster, the shared, merged and
                                forwarded counts must follow from the slots aimed at, and counter reads after events
                                0 and 1 must give ``LINKS_DROPPED``, ``NEUTRALS_DROPPED`` and ``BANK_CONFLICTS`` 0
                                and ``SHARED_CLUSTERS`` the event's shared clusters. Then the shared traffic of
                                section 4.1, and four in-flight events of ``forwarding`` at the full rate
   ``random``      5,573        Random events, configuration, spacing of at least 128 cycles, junk in idle halves,
                                stray items and ignored markers, from seed 1 and then seed 2 with its own
                                configuration
   ==============  ===========  ======================================================================================

Besides each case's own checks, the generator fails to write any case in
which a framed event's charged candidates differ from the link rule, a
promised neutral is missing from the pins (section 4.5), a held track has
no charged candidate or a held cluster is not decided exactly once.
``python3 tests/gen_cases.py --check`` reproduces every committed case file
of this release. No run of the sign-off bench on the RTL of release 3.0 is
recorded here yet.

4.1 Counters read while counting
--------------------------------

``SHARED_CLUSTERS`` is the one counter that counts in consecutive cycles on
purpose, up to two a neutral pair. The shared traffic of the ``linkburst``
run puts both lanes of pair ``p`` on rank ``2p`` in full events, so the
counter counts once in each of the 64 cycles from ``N0 + W + B``. It is
given in the table below.

.. table:: Shared traffic in the linkburst run

   ==========================================  ====================================================================
   Traffic                                     Checks
   ==========================================  ====================================================================
   A full event with both lanes of pair        64 counts, one a cycle
   ``p`` on rank ``2p``
   The same at the full rate, an APB reset     Two reads of ``SHARED_CLUSTERS`` while it counts, ``LINKS_DROPPED``
   before its neutral pass                     read at 0
   A core reset that drops an event, and the   A read of ``SHARED_CLUSTERS`` as it starts counting, and
   same traffic from the first input cycle     ``COUNTER_CLEAR`` while it counts
   after the release
   ==========================================  ====================================================================

A read while the counter counts is APB kind 7, whose data holds the
counter's values at both ends of the access window, and the read must
fall in that range. A ``COUNTER_CLEAR`` that races a count gives one set
of nine counters for each cycle in which it may act, and one set must hold
for all nine. The generator requires ``SHARED_CLUSTERS`` to differ between
the sets of consecutive cycles, so the set that matches tells the cycle of
the clear. The unit bench of ``pfl_regs`` drives counter 7's increment
directly and checks its saturation at 0xFFFF, a clear in a counting cycle
and a reset while counting (section 9.5).

4.2 Release 2.0
---------------

Release 2.0 adds the memory test (interface specification, section 10),
which the model covers as given in section 2.1. The testbench adds the two
runs listed in the table below, each from a case of the generator.

.. table:: Added runs of release 2.0

   ==============  ===========  ======================================================================================
   Run             Pin cycles   Coverage
   ==============  ===========  ======================================================================================
   ``mbist``       11,362       A fault-free run and then an inverted run from timed start writes. Status busy
                                (0x20000) during both, busy in the last busy cycle ``w + 5131`` of the first run and
                                done with 0x3FFF in the first done cycle ``w + 5132`` of the second, done after
                                each; two events after the runs
   ``modes``       8,357        Start writes done with the start of an event, one cycle after it, 224 and 225 cycles
                                after it and one cycle before its markers; start writes during an event and during a
                                run. During an inverted run: status reads, markers on both and on one stream, stray
                                items, counter reads, ``COUNTER_CLEAR``, a committed ``WIN_ETA``, an APB reset with a
                                status read held by it, a marker and an item in the last busy cycle. The first event
                                after the run in its first done cycle, with a timed status read there. A second run
                                stopped by a core reset, status 0 after it and two events numbered from 0. A write
                                with bit 0 at 0, a read of ``MBIST_CTRL`` and a write of ``MBIST_STATUS``
   ==============  ===========  ======================================================================================

Every read of ``MBIST_STATUS`` is also checked on its own: bits 31:18 and
15:14 are 0, busy and done are never 1 together, and the fail bits are 0
while done is 0. The ``mbist`` run prints ``FIGURE mbist_from_ns`` when the
fault-free start write begins and ``FIGURE mbist_to_ns`` when the first
read of its done completes (20,735 and 54,335 ns on the RTL), so that a
sign-off configuration can take the power window of a memory test run from
them. The fail bits of faulty memories are checked by the fault bench
(section 9).

4.3 Timed accesses
------------------

The testbench finds the core cycle of an access from the pins alone. It
can stretch one low phase of ``pclk`` so that a rising edge comes 3.0 ns
after the rising ``clk`` edge that starts a chosen pin cycle ``X``, and it
starts the access on that edge. Both clocks and the access then repeat the
same pattern each time, so the access is done in core cycle ``X + k`` for a
fixed ``k``. The alignment is asked for 12 ``clk`` cycles ahead, so one low
phase of ``pclk`` grows by up to about 80 ns, which only slows the APB
side.

Before the traffic of a case with timed accesses, a sweep measures ``k``.
For each offset ``d`` from 2 to 18 the testbench starts a
``COUNTER_CLEAR`` write from an edge aligned to ``X``, drives both start
markers in pin cycle ``X + d`` and then reads ``EVENTS`` and
``START_IGNORED``. The markers are taken in core cycle ``X + d + 1``, and a
clear in the cycle in which a counter counts wins (interface
specification, section 8.3), so ``EVENTS`` reads 1 exactly when ``d`` is
``k`` or more. ``START_IGNORED`` must read 0, ``EVENTS`` must read 0 at
``d`` = 2, and the sweep must find exactly one switch to 1, or the run
fails. The points are 136 cycles apart, so every start is accepted, and a
core reset after the sweep clears its events and counts before the case
begins. The clear and the start write take one path through the APB
interface, so a timed access for pin cycle ``e`` is started from an edge
aligned to pin cycle ``e - k + 1``. On the RTL the switch is at ``d`` = 8
in both runs, and timed accesses are aligned seven cycles ahead.

With the offset known, the three start writes around an event start are
placed in the model's cycles ``s - 1``, ``s`` and ``s + 1`` of markers in
pin cycle ``s``, which the core takes in cycle ``s + 1``. The bounds of a
run are read in cycles ``e + 5131`` and ``e + 5132`` of a start write in
cycle ``e``, and a marker in cycle ``e + 5131`` is ignored while one in
``e + 5132`` starts an event.

4.4 Bad inputs
--------------

Each change in the table below was made in a copy of the RTL outside the
repository and built with assertions off, as the mutants are. Every
change failed at least one of the two runs, with the first failure shown.
With assertions on, the first change stops at ``start_exclusive`` in
``pfl_regs`` before the testbench reports.

.. table:: Runs on changed RTL

   ======================================================  ========  ==============================================================
   Change                                                  Failed    First failure
   ======================================================  ========  ==============================================================
   An event start in the cycle of a start write does not   modes     The start write with the markers completes without
   refuse it                                                         ``apb_pslverr``
   Start refused up to 223 cycles after an event start     modes     The write 224 cycles after completes without ``apb_pslverr``
   Start refused up to 225 cycles after an event start     modes     The write 225 cycles after gives ``apb_pslverr``
   Markers accepted in the first busy cycle                modes     Output mismatch: the markers one cycle after the start
                                                                     write start an event
   Run one cycle shorter (drain to 6)                      both      Status done in cycle ``w + 5131``
   Done one cycle later (finish registered once more)      both      Status busy in cycle ``w + 5132``
   Inversion bit not taken by the controller               both      Inverted run done with fail bits 0
   ``COUNTER_CLEAR`` ends the run                          modes     Status 0 after the clear
   Controller reset by the APB reset as well               modes     Status busy at the end of the run
   Controller not reset by the core reset                  modes     Output mismatch in the first event after the reset
   Accumulator collar select never released                both      Output mismatch in the first event after a run
   Fail bits read without done                             modes     Status 0x23FFF during the second run
   A clear in a counting cycle keeps that count            modes     The sweep's switch moves by one, and the write 224 cycles
                                                                     after an event completes without ``apb_pslverr``
   Sweep offsets 2 to 6 only (copy of the testbench)       both      ``timing sweep: 0 switch points``
   ======================================================  ========  ==============================================================

The model's self-test failed on a copy of the model with the refusal bound
at 223, with the busy span one cycle shorter, with 13 fail bits and with
markers accepted during a run. The generator failed on a copy of the
``modes`` case whose run-starting write was not timed.

4.5 Promised neutrals
---------------------

The requirement-level check compares the neutrals of each frame with those
that the requirements promise, whatever the cycle schedule. For every event
that reaches its ``cand_last``, the generator takes the held tracks and
clusters and the event's committed configuration, links each track by the
rule of the interface specification, section 5, and promises a neutral for
every cluster whose et exceeds the pT sum of its linked tracks by more than
``NEU_ET_MIN``, with the difference as ``pt``. This link search is written
apart from the model's, and the generator fails when the two give another
sum or count for any cluster of any case. It also fails when a promised
neutral of any event of any case is missing from the model's pins, so the
model keeps every promised neutral in every run.

With ``+promised=1`` the testbench reads ``promised.hex`` of its case. A
missing file, a line that is not 10 hex digits, a line out of event order
and a list without its end line are errors. At each ``cand_last`` the
neutral candidates seen since the previous one are matched with the
event's list by ``link``, in any order. A promised neutral that is missing,
one with another ``pt``, a neutral that is not promised and a neutral
before the 128 cycles of the frame are errors, as is a count of frames
other than the list's. The compare against the model goes on in every
cycle as in the other runs. The run prints one summary line, for example
``promised: test fullevent, 7 events, 896 promised, 896 found, 0 missing,
0 wrong pt, 0 extra``. The cases that carry the list are given in the table
below, with the figures of ``python3 tests/gen_cases.py --check``.

.. table:: Cases with promised neutrals

   =============  ======================================  ======  ========  =================  =================
   Case           Run                                     Events  Promised  Lost in the model  Found at the pins
   =============  ======================================  ======  ========  =================  =================
   ``fullevent``  Bench run with ``+promised=1``          7       896       0                  not yet run
   ``capacity``   ``make capacity-bench``, no bench run   15      1,920     0                  not yet run
   =============  ======================================  ======  ========  =================  =================

The ``capacity`` case (2,128 pin cycles) sends 15 full events of 128
tracks and 128 clusters, one every 128 cycles, with every cluster's et at
60,000 or more, so that every cluster is promised a neutral. Events 0 and
1 hold 8 tracks and 8 clusters in every bin, sent in bin order. The tracks
of each bin link to its slots 0, 2, 4, 6, 2, 4, 6 and 0 in event 0 and 2,
6, 0, 4, 6, 0, 4 and 2 in event 1, so both lanes of every pair link to two
different clusters of even slots (pT 1 to 200, quality 15, et 60,000 to
65,535). Event 2 is the linked event of ``fullevent`` (its event 5).
Events 3 to 14 spread their items at random over the bins, with at most
32 tracks and 12 clusters in one bin, and over the 64 cycles. Six of them
have no links (quality 0), and six link every track to a cluster of its
bin. The generator fails unless every event holds 128 tracks and 128
clusters, and unless events 0 and 1 fill both halves of pin cycles 97 to
160 with linked charged candidates and of pin cycles 161 to 224 with
neutrals. ``make capacity-bench`` runs the testbench in the simulator on
this case and fails when the testbench reports an error.

4.6 Last neutral pair and the next event
----------------------------------------

The last pair of a full event is decided in cycle ``N0 + W + 63``, when
the next event, of the other parity and with its own configuration, is
already in its link pass. The pair must keep the ``NEU_ET_MIN`` and the
parity of its own event. Events 5 to 8 of the ``limits`` run meet this
condition twice, as listed in the table below.

.. table:: Last neutral pairs in the limits run

   =====  ============  =======================================================  ==============================
   Event  NEU_ET_MIN    Traffic                                                  Neutrals at the pins
   =====  ============  =======================================================  ==============================
   5      8             128 unlinked tracks and 128 clusters. The clusters of    Two, with ``pt`` 100 and 101,
                        ranks 0 to 125 have et 4 and form no neutral, and the    from the last pair
                        last two ranks (slots 6 and 7 of bin 15) have et 100
                        and 101
   6      200           Clusters at et 200 and 201 without a link, and at 260    Two, each with ``pt`` 201
                        and 262 with linked pT 60 and 61
   7      200           As event 5, with et 300 and 301 in the last pair         Two, with ``pt`` 300 and 301
   8      400           As event 6, each et 200 higher                           Two, each with ``pt`` 401
   =====  ============  =======================================================  ==============================

``NEU_ET_MIN`` is programmed before events 5 and 7 and committed during
them, so that events 5 to 8 take 8, 200, 200 and 400. The generator fails
to write the case unless, for events 5 and 7, the last pair is decided in
cycle ``N0 + W + 63`` with the next event already started, the pair's
``pt`` lies above the event's own threshold and not above the next
event's, and both neutrals are on the pins in the event's own frame.

4.7 Link queue places
---------------------

Release 3.0 has no link queues, and the wrap events that tested their
places in release 2.3 are recorded with that release (release notes,
section 1).

5 Register access timing
========================

An APB access reaches the core domain at a time that depends on the clock
phases, so the cases are built to make the outcome independent of it. An
access starts at most one ``pclk`` cycle after its pin cycle and is taken
to complete within 25 cycles of ``clk``. The generator enforces the rules
below and fails when a case breaks one.

* An operation that changes the configuration (a write to a configuration
  register, ``COMMIT``, ``COUNTER_CLEAR``, a core reset or an APB reset) is
  at least 40 cycles of ``clk`` away from every accepted start, measured
  from its pin cycle to its completion. The model therefore knows which
  committed set every event loads.
* ``COUNTER_CLEAR``, a read of a status counter and a core reset are at
  least 40 cycles away from every counted occurrence, apart from the
  racing reads and the racing clear of section 4.1, and a core reset is
  at least 40 cycles away from every input item, start marker and output
  candidate. The one exception is a release probe: a start marker with
  items in cycle ``R + D + 1`` of a core reset of ``D`` cycles from pin
  cycle ``R``, the last cycle in which the synchronized release is still
  low. Cycle ``R + D + 2`` after a probe must be idle.
* An access never waits for the previous one, except behind an access that
  is held by an APB reset.
* Around a core reset of ``D`` cycles from pin cycle ``R``, accesses start
  either between ``R`` and ``R + D`` or at least 40 cycles after ``R + D``,
  and none is in progress when the reset is asserted.
* A start write that starts a run is timed (section 4.3). A start write
  that is not timed is at least 40 cycles away from every accepted start,
  from the cycle 224 cycles after it and from the start and end of every
  run, and a read of ``MBIST_STATUS`` that is not timed is 40 cycles away
  from the start and end of every run, so their outcome does not depend on
  the cycle in which they are done.
* A timed access starts at least 40 cycles after the end of the access
  before it and of any APB reset, so that ``pclk`` can be aligned for it.

An access that starts between ``R`` and ``R + D`` is expected to end with
``apb_pslverr``. The one that starts at ``R + D`` still finds the reset
flag or its acknowledgment up, because clearing the flag takes two
synchronizer crossings. An access that starts during an APB reset waits
and completes with ``OKAY`` after it.

6 Capacity derived from the model
=================================

The figures of this section come from ``python3 tests/gen_cases.py --check
capacity``, which checks the committed files of the ``capacity`` case
against the model and prints its event table, and from the model's
self-test (``python3 model/pfl_model.py``). ``python3 tests/gen_cases.py
--check`` over all cases took 6.5 s and found every committed file
unchanged.

6.1 Sweep length
----------------

Release 3.0 has no sweep, and the sweep lengths measured on release 2.3
are recorded with that release (release notes, section 2).

6.2 Full events
---------------

The interface specification, section 6.7, derives that every accepted
event keeps every candidate. The ``capacity`` case gives the model's
figures for 15 full events at the full rate, listed in the table below.
Links counts the linked tracks, Neutral the neutrals formed, Promised
those that the link rule and threshold promise alone (section 4.5), Sent
the candidates in the frame and Lost the promised neutrals missing from
it. Shared counts the clusters with two or more links, Merged the pairs
with both lanes on one cluster and Single the cycles in which the cluster
reader took one rank.

.. table:: Full events of the capacity case

   =====  ===============================  =====  =======  ========  ====  ====  ======  ======  ======
   Event  Contents                         Links  Neutral  Promised  Sent  Lost  Shared  Merged  Single
   =====  ===============================  =====  =======  ========  ====  ====  ======  ======  ======
   0      8 and 8 in every bin, slots      128    128      128       256   0     64      0       0
          0, 2, 4, 6, 2, 4, 6, 0
   1      8 and 8 in every bin, slots      128    128      128       256   0     64      0       0
          2, 6, 0, 4, 6, 0, 4, 2
   2      linked event of ``fullevent``    128    128      128       256   0     0       0       0
   3      random, linked                   128    128      128       256   0     34      1       0
   4      random, no links                 0      128      128       256   0     0       0       0
   5      random, no links                 0      128      128       256   0     0       0       0
   6      random, no links                 0      128      128       256   0     0       0       0
   7      random, linked                   128    128      128       256   0     34      0       0
   8      random, no links                 0      128      128       256   0     0       0       0
   9      random, linked                   128    128      128       256   0     33      2       0
   10     random, no links                 0      128      128       256   0     0       0       0
   11     random, no links                 0      128      128       256   0     0       0       0
   12     random, linked                   128    128      128       256   0     34      0       0
   13     random, linked                   128    128      128       256   0     35      0       0
   14     random, linked                   128    128      128       256   0     35      0       0
   =====  ===============================  =====  =======  ========  ====  ====  ======  ======  ======

Every event sends all 256 candidates of its frame and loses no promised
neutral, and ``NEUTRALS_DROPPED`` stays 0. The same holds in every event
of every other case, since the generator fails on a missing promised
neutral (section 4.5). The events with links to two clusters of even slots
in every pair, 0 and 1, are kept whole like the others, because each lane
updates its own bank.

6.3 Bound set by the sweep
--------------------------

The bound that the sweep of release 2.3 set on each event has no
counterpart in release 3.0, and its measurements are recorded with that
release (release notes, section 2).

6.4 Formatter queues and cluster FIFO
-------------------------------------

The model checks at the end of every cycle of every case that the charged
queue holds at most ``QC`` candidates and the neutral queue at most
``QN``, that no charged candidate is left at the end of its frame and that
the cluster reader has taken each pair's ranks by its port-A read (section
2.1). The self-test requires the charged queue to reach exactly ``QC`` in
two full events at the full rate, and the cluster FIFO to reach exactly
``2 * READ_LEAD`` items in a full event and ``3 * READ_LEAD / 2`` in the
event whose reader takes one rank in 7 cycles. It passed on the model of
this release. The cases with the most single-rank cycles are events 3
and 5 of ``banks``, with 7 each, the most that an event can have
(interface specification, section 6.7).

7 Not covered
=============

The items below are not checked by these runs.

* Saturation of a status counter at 0xFFFF, which needs about 16,000 cycles
  of stray items. For counter 7 the unit bench of ``pfl_regs`` checks it
  (section 9.5).
* A ``COUNTER_CLEAR`` in the cycle in which a counter counts, apart from
  ``EVENTS`` in the timing sweep (section 4.3) and ``SHARED_CLUSTERS`` in
  the shared traffic (section 4.1), and any other operation within 40
  cycles of the traffic it could race with.
* An access that starts between 1 and 40 cycles after a core reset ends,
  whose outcome depends on the synchronizer phases.
* Scan, ``test_mode`` and the APB protocol beyond the responses listed in
  the case files.
* Traffic in cycle ``R + D + 2`` of a core reset, the first cycle after the
  release. The model and the block both take it, but no case drives it.
* Faulty memories. The SRAM models are fault-free, so the runs see only
  fail bits of 0 and of 0x3FFF, and a change that alters the written and
  the expected test data alike (the checkerboard, for example) leaves the
  pins unchanged. The fault bench covers the fail bits (section 9).
* The refusal bound of 256 cycles with one lane, which the block does not
  build. The register unit bench checks it (section 9.5).
* The bounds between the schedule constants in the RTL. The model's
  self-test checks them on the model's own constants (section 2.2).

8 Mutation analysis
===================

The sign-off mutation check draws single-bit mutants from the RTL (an
inverted or stuck bit of an operator, condition, constant or register, or a
lost reset) and counts one as caught when a run of the testbench fails. Two
survivors of the first draw were answered with stimulus, listed in the table
below.

.. table:: Survivors answered with stimulus

   ================================================  ============  ===============================================
   Mutant                                            Case          Stimulus that catches it
   ================================================  ============  ===============================================
   Lane 1 ``rest_key[1]`` stuck at 0 in the d2       ``limits``    Event 4: a cluster of bin ``b`` and one in
   compare of window slots 32 to 35                                slot 8 of bin ``b+1`` at ``d2`` 2 and 2, and
                                                                   at 9 and 10; the link goes to slot 8
   ``stage1`` of the core reset synchronizer never   ``resets``    Start marker and items in ``R + D + 1``; the
   reset, so the release comes one cycle early                     mutant starts an event there
   ================================================  ============  ===============================================

The survivors below change no value at the pins in functional mode
(``test_mode`` at 0), so no test of the pins can catch them. Each is kept as
a known survivor for the reason given.

.. table:: Known survivors

   ===============================================  =====================================================================
   Mutant                                           Reason
   ===============================================  =====================================================================
   Bit 52 of the high cluster item inverted at the  The bit is ``em_et`` bit 14. It is written to the cluster store, but
   input register                                   the window takes only eta and phi and the neutral pass only bits
                                                    37:0, so it reaches no output.
   Lane 1, window slot 0: ``track_eta[2]`` stuck    Slot 0 is a cluster of bin ``b-1``. The bin is a count of edges not
   at 0 in ``eta_1 - track_eta``                    above eta, which grows with eta for every edge set, so a held
                                                    cluster of bin ``b-1`` always lies below a track of bin ``b``. The
                                                    subtraction is selected only for an empty slot, whose key is far
                                                    and never picked.
   Track SRAM of parity 0, even slots: ``req``      The SRAM also reads in idle cycles, and its input registers load in
   stuck at 1                                       every cycle. A lane loads read data only in the cycle that its own
                                                    read returns, which is unchanged, and writes are unchanged.
   Cluster SRAM of parity 1, bank 0: bit 61 of      Bit 61 of a cluster item is written to the store, but the window
   ``mem_din`` stuck at 0                           takes only eta and phi and the neutral pass only bits 37:0, so it
                                                    reaches no output.
   Cluster SRAM of parity 0, bank 3:                The read capture then loads in every cycle, as it did before it was
   ``dout_valid`` stuck at 1                        gated. Its readers take it only in the cycle after their own read,
                                                    when it holds the same data either way.
   ===============================================  =====================================================================

On the RTL with the clock-gated register groups of release 1.1, the draw
caught 26 of 30 mutants, exactly the 85% that the sign-off asks for, and
17 of 20 control mutants (run rc1). The testbench was held fixed for this
release, so the two new survivors above were answered by reasoning, not
by stimulus, and a later draw may fall below the bar.

On the RTL of release 2.0 with the twelve runs, the draw caught 27 of 30
mutants and 16 of 20 control mutants. Two were set aside as changing only
a RAM's idle pins or scan mode, among them a collar's ``test_value`` never
reset. Eight mutants fell in ``pfl_mbist``, the collars and the start
write of ``pfl_regs``, and the runs caught all eight: the controller's
element count and drain state, a checkerboard stage, an expected bit, the
mismatch join, the collar clock gate and the start pulse. Six of the seven
survivors are the known survivors above. The seventh holds
``add_valid`` at 0 in the read suppression of accumulator bank 1, so the
bank also reads the word that the update three operations back writes on
the same edge. That read is never used, since the sum is forwarded, so
the pins do not change.

On the RTL of release 2.1, whose runs ``fullevent`` and ``linkburst``
take the places of ``conflicts`` and the second random run (run tb21),
the draw caught 28 of 30 mutants and 17 of 20 control mutants. One was
proved equivalent and one set aside in each draw. The five survivors are
four of the known survivors above and the read
suppression of accumulator bank 1. The survivors of ``pass_start`` and
``arr_link[1]`` left with the logic that the change replaced.

9 Memory test faults
====================

9.1 Fault bench
---------------

The sign-off testbench sees only the pins and runs on fault-free memories,
so the fail bits of the memory test (the interface specification, section
10) are checked by a testbench of the project, ``tb/pfl_fault_tb.sv``. It
drives ``pfl_linker`` at its pins alone. After both resets it reads ``ID``
and ``MBIST_STATUS``, which must be 0, writes ``MBIST_CTRL`` to start a run
and reads ``MBIST_STATUS`` until done is 1. Every read before that must give
busy alone, and the first read with done and the one after it must give
exactly the expected fail bits. The first read of done must complete 5,132
to 5,196 cycles of ``clk`` after the start write completes, since both ends
carry an APB crossing.

The clock gates run on the kit's cell models. The three SRAM macros run on
behavioural models of the testbench (``tb/pfl_sram_fault_models.sv``) with
the ports and the read and write behaviour of the kit's macros. Each model
keeps a fault-free copy of its words beside the faulty one. A run with a
fault fails unless the fault was placed in exactly one instance and at
least one read of that instance differed from the fault-free copy.

9.2 Fault kinds
---------------

One fault is placed in the macro instance whose path ends in
``+fault_macro`` (for example ``dut.g_bank[1].u_acc_bank.u_sram.u_macro``).
For the coupling kinds, ``+fault_addr`` and ``+fault_bit`` name the victim
and ``+fault_other`` and ``+fault_other_bit`` the aggressor. The kinds are
given in the table below.

.. table:: Fault kinds

   ==============  ===========================  ===================================================================
   ``+fault``      Further plusargs             Behaviour
   ==============  ===========================  ===================================================================
   ``stuck0``      ``fault_addr``,              The cell reads 0 (``stuck1``: 1) whatever is written
   ``stuck1``      ``fault_bit``
   ``rise``        ``fault_addr``,              The cell does not change from 0 to 1 (``fall``: from 1 to 0)
   ``fall``        ``fault_bit``
   ``address``     ``fault_addr``,              Every access to word ``fault_addr`` reaches word ``fault_other``
                   ``fault_other``
   ``invert``      victim, aggressor,           A rise (``up``) or fall (``down``) of the aggressor inverts the
                   ``fault_edge``               victim
   ``idempotent``  victim, aggressor,           The same transition writes ``fault_value`` into the victim
                   ``fault_edge``,
                   ``fault_value``
   ``state``       victim, aggressor,           The victim reads ``fault_value`` while the aggressor holds
                   ``fault_state``,             ``fault_state``
                   ``fault_value``
   ==============  ===========================  ===================================================================

9.3 Cases
---------

The cases stand in ``tb/pfl_fault_cases.txt``, one name and its plusargs
a line. ``+expect_fail`` holds the expected bits 13:0 of ``MBIST_STATUS``,
which follow the fail bit table of the interface specification, section
10.3. Two cases place a fault in a bit that the compare does not cover and
expect no fail bit. The cases are listed in the table below.

.. table:: Fault bench cases

   ======================  ==============================  ==================================================  ========
   Case                    SRAM (fail bit)                 Fault                                               13:0
   ======================  ==============================  ==================================================  ========
   ``good``                none                            none                                                0x0000
   ``good_inverted``       none, inverted run              none                                                0x3FFF
   ``trk_stuck0_b51``      track, parity 0, half 1 (1)     stuck at 0, word 200 bit 51                         0x0002
   ``trk_stuck1_b0``       track, parity 1, half 0 (2)     stuck at 1, word 0 bit 0                            0x0004
   ``trk_fall_b48``        track, parity 0, half 0 (0)     no fall, word 255 bit 48                            0x0001
   ``trk_invert_b49``      track, parity 1, half 1 (3)     word 20 bit 49 inverted by a rise of word 10 bit 5  0x0008
   ``trk_stuck1_b40``      track, parity 1, half 1 (3)     stuck at 1, word 17 bit 40, not covered             0x0000
   ``clu_rise_b37``        cluster, parity 0, bank 2 (6)   no rise, word 63 bit 37                             0x0040
   ``clu_fall_b12``        cluster, parity 1, bank 1 (9)   no fall, word 5 bit 12                              0x0200
   ``clu_address``         cluster, parity 1, bank 3 (11)  word 40 reaches word 41                             0x0800
   ``clu_state_b30``       cluster, parity 0, bank 0 (4)   word 7 bit 30 reads 0 while word 8 bit 30 is 1      0x0010
   ``clu_idempotent_b36``  cluster, parity 1, bank 0 (8)   word 60 bit 36 set to 0 by a rise of word 2 bit 0   0x0100
   ``clu_stuck0_b50``      cluster, parity 0, bank 3 (7)   stuck at 0, word 33 bit 50, not covered             0x0000
   ``acc_stuck1_b31``      accumulator, bank 1 (13)        stuck at 1, word 128 bit 31                         0x2000
   ``acc_address``         accumulator, bank 0 (12)        word 3 reaches word 9                               0x1000
   ``acc_rise_b16``        accumulator, bank 0 (12)        no rise, word 77 bit 16                             0x1000
   ``acc_idempotent_b17``  accumulator, bank 1 (13)        word 100 bit 17 set to 1 by a fall of word 200      0x2000
                                                           bit 3
   ======================  ==============================  ==================================================  ========

9.4 Runs and bad inputs
-----------------------

Each case is one simulation on two threads, and the cases run one after
another. The two targets and their results are given in the table below.

.. table:: Fault bench runs

   ============================  ========================================  ========================================
   Target                        Passes when                               Result
   ============================  ========================================  ========================================
   ``make fault-bench``          Every case ends in ``FAULT BENCH PASS``   17 of 17 passed, 9 s
   ``make fault-bench-nofault``  Each of the 13 cases with a fault and an  13 of 13 failed, 8 s
                                 expected fail bit, run without its
                                 ``+fault``, fails on its fail bits alone
   ``make layout-fault-bench``   Both of the above, on the routed netlist  17 of 17 passed in 20 s, 13 of 13
                                 of the layout in place of the RTL         failed in 15 s (run lfb1, layout pl31)
   ============================  ========================================  ========================================

On the routed netlist the bench's SRAM models stand in for the kit's as on
the RTL; the macros keep their instance paths there, so each case names its
macro as on the RTL, and the log's line ``fault model: ... in`` shows the
instance that took the fault. The routed-netlist runs read every collar,
the controller and the fail-bit reduction as laid out, with the kit's cell
models and timing off. ``make ci`` and ``make signoff`` run them after the
layout.

``FAULT_SIM_RTL`` can name changed copies of the RTL. Four changes, each in
a copy outside the repository, gave the failures in the table below.

.. table:: Fault bench on changed RTL

   ==================================================  =================================================================
   Change                                              Cases that failed
   ==================================================  =================================================================
   Every track bit covered (``TRK_READ_BITS`` all 1)   ``trk_stuck1_b40``, fail bit 3 set
   Fail bits of the two accumulator banks swapped      The four accumulator cases
   Single-port collars ignore the inversion            ``good_inverted``, bits 11:0 read 0
   Elements 3 and 4 of the March run up                All 17 on the run length (3,106 cycles), and
                                                       ``clu_idempotent_b36`` also on its fail bit
   ==================================================  =================================================================

9.5 Register unit bench
-----------------------

``make regs-bench`` runs the unit bench of ``pfl_regs``
(``tb/pfl_regs_tb.sv``), which drives the block's inputs directly, so the
core cycle ``w`` of a start write is known. Besides counter 7's
saturation at 0xFFFF, a clear in a counting cycle and a reset while
counting, it checks the start rules of the memory test:

* A start write in the cycle of an accepted event start gives an error and
  starts no run, and the event starts.
* Start writes 1, 2, 100, 223 and 224 cycles after an accepted event start
  are refused, and one 225 cycles after it starts a run. A second instance
  with ``LANES`` at 1 refuses at 256 cycles and starts at 257.
* A write with bit 0 at 0 has no effect, bit 1 sets ``mbist_invert``, a
  write to ``MBIST_STATUS`` gives an error and ``MBIST_CTRL`` reads 0.
* During a run, start writes are refused, start markers are not accepted,
  and ``MBIST_STATUS`` reads busy alone although the fail inputs are held at
  0x2C93.
* From the cycle after ``mbist_finish``, ``MBIST_STATUS`` reads done and
  the fail inputs, and holds them.
* ``COUNTER_CLEAR`` during and after a run leaves ``MBIST_STATUS``. A new
  start clears done, and a core reset during or after a run clears every
  status bit.

The bench makes 398 checks without error in 2 s. ``REGS_RTL`` can name a
changed copy of ``pfl_regs.sv``. Each change in the table below, in a copy
outside the repository, made the bench fail on the check named.

.. table:: Register unit bench on changed copies

   ==============================================  ==================================================================
   Change                                          Failing check
   ==============================================  ==================================================================
   Event start left out of the refusal             Write in the cycle of an event start not refused, and the
                                                   assertion that a run and an event never start in one cycle
   Bound 223 cycles                                Write 224 cycles after an event start not refused
   Bound 225 cycles                                Write 225 cycles after an event start refused
   Bound 224 cycles with one lane                  One lane: write 256 cycles after an event start not refused
   Busy left out of the refusal                    Write during a run not refused
   Event starts accepted while busy                Start markers during a run accepted
   Fail bits read without done                     ``MBIST_STATUS`` after reset reads 0x2C93
   Busy bit read as 0                              First cycle of a run
   Done never set                                  Cycle after ``mbist_finish``
   ``COUNTER_CLEAR`` clears done                   ``COUNTER_CLEAR`` after a run
   ``COUNTER_CLEAR`` clears busy                   ``COUNTER_CLEAR`` during a run
   Bit 1 not taken                                 ``mbist_invert`` not set
   Bit 0 ignored                                   Write with bit 0 at 0 starts a run
   Done set in reset                               ``MBIST_STATUS`` after reset
   ==============================================  ==================================================================

The exact cycle of done at the pins is not checked by either bench, since
the core cycle of an APB write is not seen there.
