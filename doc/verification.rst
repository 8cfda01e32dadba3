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
final counters. Nothing in the model or the generator is taken from the
RTL.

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
``s + y + 1``. Within one cycle the model takes the steps in the table
below, in this order, which is the order of the interface specification,
section 6.

.. table:: Steps of one model cycle

   =====  ==========================================================================
   Step   Action
   =====  ==========================================================================
   1      APB operations that take effect in this cycle
   2      Start markers, event start and ``START_IGNORED``, binning of valid items
   3      Memory test start write of this cycle: run start or refusal
   4      Sweep plan, closing cycles, loader reads and neutral pass order of every
          event at event cycle 72
   5      ``NEUTRALS_DROPPED`` for clusters without a grant at event cycle 219
   6      Issue of up to two tracks and their link search
   7      Link arrivals merged and appended, lane 0's first, then each bank with
          a queue entry applies its oldest one
   8      Neutral grants of both banks
   9      Formatter: arrivals checked against the frame, on the pins in the next cycle
   =====  ==========================================================================

The sweep plan is computed from the held track and cluster counts of each
bin with the formulas of section 6.2. The link search follows section 5
with 12-bit differences, the phi correction by 1,440 and the 24-bit
``d2``.

An entry is appended to the queue of its cluster's home bank
(``slot[0]``) for the primary sum, or to the other bank's queue for the
secondary sum when the home queue already holds 16 entries. An entry to
the other bank marks the cluster's bin and home bank as having a
secondary sum in that event. Accumulators belong to their event, so they
start at 0 for every event and no event sees the sums of another. The
model keeps the primary and secondary sums and counts of each cluster, and
a grant reads their total.

Bin ``b`` closes in event cycle ``R_b = issue_end(b + 1) + 20`` (``R_15 =
issue_end(15) + 21``). From the first closing cycle ``R_0`` up to cycle
218, each bank looks at its next cluster, in order of bin and slot, and
finds it ready when its bin is closed, the bank applies no entry in the
cycle, the loader does not read that cluster's store SRAM in the next
cycle and, for a cluster whose bin and bank have a secondary sum, the
other bank applies no entry either. The loader reads of every event are
listed at its planning cycle, one cycle ahead of each load cycle. The
free formatter slots ``F`` of a grant cycle ``y`` are 2 less the charged
candidates that arrive in ``y + 5``. Bank 0 grants with one or two free
slots and bank 1 with two, or with one when bank 0 does not grant. Bank 1
also holds its grant when either grant of the cycle reads a secondary sum,
since that read uses the other bank's port.

The model stops with a schedule error when an entry finds both queues
full, and when a grant would read a sum that lacks an entry of its
cluster. Both are impossible by the interface specification, sections 6.3
and 6.6.

The formatter holds no queue. The candidates that arrive in cycle ``y`` are
on the pins in cycle ``y + 1``, in the order lane 0, lane 1, bank 0, bank 1.
The model raises an error, and the generator fails, when more than two
candidates arrive in one cycle or when a candidate would be on the pins
outside its event's frame (see section 6.3 of this plan).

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

The generator runs an arithmetic self-test of the model before it writes
anything. It checks the phi correction at both ends of the range
(``715 - (-715)`` gives ``-10``, ``360 - (-360)`` gives ``-720``), the tie
between two clusters at equal ``d2`` (the lower window index wins), the
quality cut and the bin count with an unordered edge. For the link queues
it checks a conflict on each bank, a merged pair, one link on each bank,
one and two entries that find the home queue full and go to the other bank
with the secondary flag of their bin set, an odd-slot entry past a full
bank 1 queue, the schedule error when both queues are full and a secondary
entry applied in its own cycle. For the neutral pass it checks ``R_0``,
``R_14`` and ``R_15`` and the loader reads of one bin pair in a small
event, and the grants of both banks with two, one and no free slot, with
bank 0 applying, with a secondary read on either bank, with a secondary
read against an apply of the other bank, with the loader on the SRAM of
one bank's cluster and on other SRAMs, and before the bin closes. It also
feeds the formatter two arrivals in the first and the last cycle of a
frame, which must pass, and three arrivals in one cycle, an arrival one
cycle before the frame and one after it, each of which must raise the
schedule error. For the
memory test it checks a start write one cycle before, in and one cycle
after the cycle of an event start, 224 and 225 cycles after it, a write
with bit 0 at 0, the status in the first and last busy cycle and the
first done cycle, the fail bits of an inverted run and markers in the last
busy cycle and the cycle after. The expected values are written as
numbers, not from the model's constants. The option
``--self-test-wrong`` inserts a wrong expectation and must make the
generator fail.

2.3 Readings of the specification
---------------------------------

The model takes the readings below where the specification leaves room.

* ``SHARED_CLUSTERS`` counts at the neutral grant, whether or not a neutral
  candidate is sent, on the count of the primary and secondary sums
  together. A cluster without a grant by cycle 218 is never counted,
  although it may hold two or more applied links.
* The free slots ``F`` count the charged candidates of every event that
  arrive in cycle ``y + 5``, and the loader reads that block a grant are
  those of every event with the grant's event parity. Only the event's own
  arrivals and loader can fall in its neutral pass.
* ``cand_data`` is 0 in every cycle outside a frame, since both halves are
  unused there.
* A start marker that is ignored while an event's items are still arriving
  does not end that event's input window.
* After a core reset, event numbers start again from 0, and the first start
  is accepted whatever the time since the last start before the reset.
* Up to release 1.2, the reserved counter 7 (address 0x11C) is a read-only
  status counter that always reads 0. A read completes with ``OKAY`` and a
  write with ``apb_pslverr``. In release 1.3 it is ``BANK_CONFLICTS``
  (section 4.1), still read-only, and a write to it still ends with
  ``apb_pslverr``.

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
   ``counters.hex``  4         Status counter ``j`` after the traffic, lines in counter order, 0 for ``j`` = 7
                               up to release 1.2
   ``info.txt``      --        Summary of events, drops and expected counters (not read by the testbench)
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
   8     Timed write, ``OKAY`` expected
   9     Timed write, ``apb_pslverr`` expected
   10    Timed read, ``data`` and ``OKAY`` expected
   ====  ====================================================================

The pin cycle of a timed access is the model cycle in which it must be
done, so the core takes the access together with the input word of that
pin cycle. Section 4.2 gives how the testbench achieves this.

Operations at pin cycle 0 are made before the first stimulus line, in file
order, with the traffic idle. Every other operation starts at the first
``pclk`` rising edge after its pin cycle. Resets run beside the accesses,
so an access can start while a reset is asserted. The file is sorted by pin
cycle.

4 Test runs
===========

The testbench makes one run for each case. The runs and what each covers
are listed in the table below.

.. table:: Test runs

   ==============  ===========  ======================================================================================
   Run             Pin cycles   Coverage
   ==============  ===========  ======================================================================================
   ``workload``    3,280        24 events exactly 128 cycles apart, 40 to 80 tracks and clusters drawn around three
                                to five jets with pileup; no drop of any kind and every ``cand_last`` 224 cycles
                                after its start
   ``forwarding``  756          Links to C, C, then C, D, C, then C, D, E, C on consecutive issue cycles in one bank,
                                both lanes on one cluster, backed-up queues; accumulators start at 0 for an event of
                                the same parity while the other parity still forms neutrals (R1, M2)
   ``banks``       864          48 clusters of bins 0, 4, 8 and 12 in cycles 40 to 63, two a cycle on one slot
                                parity, over older clusters of the same parity (R2); the last three bins linked into
                                bank 0 alone, which applies links while the neutral pass runs, so its grants wait
                                for free cycles while bank 1 grants (R7)
   ``full``        720          Four full events back to back: uniform and in four bins, linked and unlinked;
                                candidates on the pins and drop counters add up to the items held (R3)
   ``config``      2,744        Every register programmed in mid-event with junk above its field, uncommitted
                                programming with no effect, a whole edge set with unordered and equal edges, one
                                commit between two overlapping events with the same items (R5); read-back, write-only
                                and unmapped addresses, the reserved counter, ``COUNTER_CLEAR``
   ``resets``      2,295        Core reset that drops an event in progress, accesses during it and in the first cycle
                                after it, configuration back to its reset values and re-programmed; APB reset during
                                an event with a write during it and a read right after (R6); a core reset between
                                events with a start marker and items in the last cycle before the release
   ``limits``      1,016        Track and cluster bin overflow, lone, split and early start markers (M3), stray
                                items, phi at the wrap (M1), one bank saturated by links, with 49 entries queued in
                                the other bank (M4), neutral passes too short for their clusters; both lanes
                                choosing between a cluster of bin ``b`` and one in slot 8 of bin ``b+1`` at equal
                                and at nearly equal ``d2``
   ``fullevent``   848          Five full events 128 cycles apart, 8 tracks and 8 clusters in every bin, tracks of
                                quality 0 and clusters of et 100 to 65,535. Events 0 and 1 send cycle ``k`` with the
                                items of bin ``k/4``, events 2 to 4 the same or new items in random order. Each frame
                                must carry 128 charged (type 2) and 128 neutral candidates, each neutral with the
                                ``pt`` of its cluster's et, and ``NEUTRALS_DROPPED`` must stay 0
   ``linkburst``   2,373        Widest windows and no thresholds. Event 0: 12 clusters of bin 7 and 16 issue cycles
                                with lane 0 on slot 0 and lane 1 on slot 2, so one entry of the 16th cycle goes to
                                bank 1. Event 1: 32 such cycles from bins 7 and 8, with 17 entries in bank 1 for both
                                clusters. Event 2: bins 7 and 8 into bank 0 and bins 10 and 11 into bank 1, each past
                                a full queue, so grants wait for the other bank's applies and for its port. Each
                                neutral must carry 65,535 less the pT of all tracks of its cluster, and counter reads
                                after events 0 and 1 must give ``LINKS_DROPPED`` 0, ``NEUTRALS_DROPPED`` 0,
                                ``BANK_CONFLICTS`` 16 and 32 and ``SHARED_CLUSTERS`` 2. Then the conflict traffic of
                                section 4.1
   ``random``      5,573        Random events, configuration, spacing of at least 128 cycles, junk in idle halves,
                                stray items and ignored markers, from seed 1 and then seed 2 with its own
                                configuration
   ==============  ===========  ======================================================================================

4.1 Release 1.3
---------------

From release 1.3 status counter 7 is ``BANK_CONFLICTS``, the count of
cycles in which both lanes bring a link to one home bank for two different
clusters. In release 1.3 the model, the generator and the testbench were
changed by patches applied to a copy, and in release 2.0 those changes are
part of ``model/``, ``tests/`` and ``tb/``. The model counts a conflict by
the home banks of the two entries, whichever queue takes them, and not for
two links merged into one entry. The count lands two cycles after the
link. Every case checks slot 7 against the model.

The conflict traffic of release 1.3 runs in the second half of the
``linkburst`` run, after the configuration is set back to its reset
values. It is given in the table below.

.. table:: Conflict traffic in the linkburst run

   ==========================================  ====================================================================
   Traffic                                     Checks
   ==========================================  ====================================================================
   Bin 8 lane pairs on both banks, merged      Four conflicts and no count for the merged pairs
   pairs and lone links
   64 conflicts in a row on banks 0 and 1 in   Two reads of slot 7 while it counts, an APB reset among the
   turn                                        conflicts, ``LINKS_DROPPED`` read at 0
   A core reset that drops an event, and 64    Lane 1's entry goes to bank 1 for a secondary sum once bank 0's
   conflicts on bank 0 from the first cycle    queue is full, a read of slot 7 while it counts, and
   after the release                           ``COUNTER_CLEAR`` while it counts
   ==========================================  ====================================================================

A read of slot 7 while it counts is APB kind 7, whose data holds the
counter's values at both ends of the access window, and the read must
fall in that range. A ``COUNTER_CLEAR`` that races a count gives one set
of nine counters for each cycle in which it may act, and one set must hold
for all nine. The generator requires ``BANK_CONFLICTS`` to differ between
the sets of consecutive cycles, so the set that matches tells the cycle of
the clear. Saturation at 0xFFFF, the exact two-cycle lag, a clear in a
counting cycle and a reset while counting are checked by the unit bench of
``pfl_regs`` (``make regs-bench``, section 9), which drives the arbiter's
flag directly. In release 1.3 the patched bench passed 10 of 10 runs on
the patched RTL and failed 9 of 10 on the release 1.2 RTL, each on slot 7
(runs tb2, tb4 and tb5, run record *ECO 1 testbench, coverage and
mutants*).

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
  least 40 cycles away from every counted occurrence, and a core reset is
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

6.1 Sweep length
----------------

The interface specification, section 6.6, bounds ``issue_end(15)`` at event
cycle 196. The model searched for the slowest sweep with 20,000 random
distributions of up to 128 tracks and 128 clusters over the bins, followed
by 200 hill-climbing runs that move, add or remove single items, started
alternately from the worst distribution so far and from a random one. The
first worst distribution is a constructed one with the tracks in odd bins.
The largest value found is given in the table below.

.. table:: Slowest sweep found

   =======================  ===============================================================
   Quantity                 Value
   =======================  ===============================================================
   ``issue_end(15)``        188 (bound 196)
   Tracks by bin            0, 21, 0, 17, 0, 17, 0, 21, 0, 19, 0, 17, 0, 13, 0, 3
   Clusters by bin          0, 6, 11, 8, 12, 3, 0, 11, 11, 6, 11, 7, 10, 11, 12, 6
   =======================  ===============================================================

The slowest sweeps load six cycles for every bin pair while the even bin of
the pair before issues for one cycle, and place the tracks in odd bins,
where no load overlaps their issue. The sum of the loads (42 cycles) and of
the odd bins' issue cycles (68) then sets the end.

6.2 Fullest events that lose nothing
------------------------------------

No link is lost under the rules of the interface specification, section
6.3, so only the neutral pass can lose a candidate. Its losses were
measured with the model on single events of 128 tracks and 128 clusters
and on partly full ones, in the groups listed below. Items are placed in
the middle of their bin, sent two a cycle from event cycle 0, in bin order
or at random over the 64 cycles. Clusters of one bin lie 115 units apart in
phi, and a linked track lies within 4 units of its cluster, so it links to
that cluster under the reset configuration. Tracks have a pT of 1 to 200
and clusters an et of 60,000 or more, so every grant forms a neutral and a
loss is a cluster without a grant by cycle 218. The figures come from
``python3 tests/gen_cases.py --capacity`` (about 35 s). The full events are
given in the table below.

.. table:: Neutrals lost in full events of 128 tracks and 128 clusters

   ============================================  ======  ======  ====  ===================================
   Group                                         Events  Losing  Most  Cause
   ============================================  ======  ======  ====  ===================================
   8 and 8 in every bin, no links, bin order     1       0       0     --
   8 and 8 in every bin, no links, random order  20      0       0     --
   8 and 8 in every bin, linked                  1       1       11    Link cycles
   8 and 8 in every bin, linked on bank 0 only   1       1       47    Link cycles
   Random over the bins, no links                100     100     19    Frame slots (98), bank imbalance (2)
   Random over the bins, linked                  100     100     42    Link cycles
   Clusters 9 and 7 in turn, no links            5       5       13    Bank imbalance
   Clusters 9 and 7 in turn, linked              5       5       30    Link cycles
   Clusters 11 and 5 in turn, no links           5       5       15    Bank imbalance
   Clusters 11 and 5 in turn, linked             5       5       38    Link cycles
   One track in bin 0, no links                  5       5       10    Frame slots
   One track in bin 0, linked                    5       5       28    Link cycles
   Worst counts found by search, no links        1       1       24    Frame slots
   Worst counts found by search, linked          1       1       47    Link cycles
   Worst found, linked on bank 0 only            1       1       55    Link cycles
   ============================================  ======  ======  ====  ===================================

The groups with clusters in turn place 8 tracks in every bin. The group
with one track in bin 0 places 9 tracks in bins 1 to 7, 8 in bins 8 to 15
and 8 clusters in every bin. The search moved single items between bins from six
random starts and kept every move that lost no fewer neutrals. A loss is
put down to link cycles when the same items without links lose fewer, to
bank imbalance when one bank loses while the other ends its walk before
cycle 218, and to frame slots otherwise.

The three causes are these.

* Frame slots. A neutral needs a formatter slot that no charged candidate
  takes, from cycle ``R_0 + 5`` to 223. These slots number ``2 (219 -
  R_0) - 128`` plus the charged candidates that arrive before ``R_0 + 5``.
  The event with 8 tracks and 8 clusters in every bin has ``R_0 = 105``
  and 28 charged candidates before cycle 110, so exactly 128 slots. Every
  idle lane and every issue cycle lost to the loader before ``R_0 + 5``
  costs one or two slots, and all 100 random full events without links had
  fewer than 128 (114 in the worst).
* Bank imbalance. Each bank grants at most one cluster a cycle and walks
  only the clusters of its slot parity. A bin with an odd count gives bank
  0 one cluster more, so with 9 and 7 clusters in turn bank 0 holds 72 and
  bank 1 56, and bank 0 loses while bank 1 idles.
* Link cycles. A bank grants only in a cycle in which it applies no entry.
  In the worst event of each linked group, grants waited for an apply in
  101 to 114 bank cycles of the pass, and a cluster whose bin and bank have
  a secondary sum also waits for the other bank.

Partly full events of ``n`` tracks and ``n`` clusters, placed at random
over the bins and the 64 cycles, gave the results in the table below, 20
events for each ``n``.

.. table:: Partly full random events

   =====  ==============================  ==============================
   ``n``  No links: losing, most lost     Linked: losing, most lost
   =====  ==============================  ==============================
   64     0, 0                            0, 0
   80     0, 0                            0, 0
   96     0, 0                            0, 0
   104    0, 0                            2, 6
   112    0, 0                            17, 15
   120    3, 5                            20, 20
   =====  ==============================  ==============================

The fullest events that lose nothing are therefore the full event with 8
tracks and 8 clusters in every bin and no links, in any order of its items,
random events of up to 112 tracks and 112 clusters without links, and
random events of up to 96 tracks and 96 clusters with every track linked.
These bounds are the largest ``n`` for which none of the 20 events lost,
not a proof for every distribution. The ``fullevent`` run checks the first
of them at the pins.

6.3 Formatter arrivals
----------------------

Charged candidates arrive from event cycle 96 to ``issue_end(15) + 18``,
one from each lane at most. A bank grants only when the charged
candidates of cycle ``y + 5`` leave a slot free, and bank 1 only into a
slot that bank 0 does not take, so at most two candidates arrive in a
cycle. Neutral candidates arrive from ``R_0 + 5`` to 223, and the next
event's first arrival is no earlier than cycle 224 of this one, so each
candidate is on the pins within event cycles 97 to 224 (the interface
specification, section 6.5). The model checks both conditions in every
cycle of every case and of the capacity runs, and the most candidates it
has seen arrive in one cycle is two.

7 Not covered
=============

The items below are not checked by these runs.

* Saturation of a status counter at 0xFFFF, which needs about 16,000 cycles
  of stray items. For ``BANK_CONFLICTS`` the unit bench checks it (section
  4.1).
* A ``COUNTER_CLEAR`` in the cycle in which a counter counts, apart from
  ``EVENTS`` in the timing sweep (section 4.3), and any other operation
  within 40 cycles of the traffic it could race with.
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
core cycle ``w`` of a start write is known. Besides the checks of counter 7
(section 4.1), it checks the start rules of the memory test:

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
