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
   6      Issue of up to two tracks and their link search. The charged candidate
          reaches the formatter 13 cycles later and the link the arbiter 14 cycles
          later
   7      Link arrivals merged and appended, lane 0's first, then each bank with
          a queue entry applies its oldest one
   8      Neutral grants of both banks
   9      Formatter: arrivals appended to the charged and the neutral queue, up to
          two candidates of the framed event leave, neutrals dropped at the frame end
   =====  ==========================================================================

The sweep plan is computed from the held track and cluster counts of each
bin with the formulas of section 6.2. The link search follows section 5
with 12-bit differences, the phi correction by 1,440 and the 24-bit
``d2``.

An entry is appended to the queue of its cluster's home bank (``slot[0]``)
for the primary sum, or to the other bank's queue for the secondary sum
when the home queue already holds 16 entries. An entry to the other bank
sets the cluster's own secondary flag, and a grant of the cluster then
reads its secondary sum. Accumulators belong to their event, so they start
at 0 for every event and no event sees the sums of another. The model
keeps the primary and secondary sums and counts of each cluster, and a
grant reads their total.

Bin ``b`` closes in event cycle ``R_b = issue_end(b + 1) + 16`` (``R_15 =
issue_end(15) + 17``). From the first closing cycle ``R_0`` up to cycle
218, each bank looks at its next cluster, in order of bin and slot. The
cluster is ready when all of the following hold in the cycle.

* Its bin is closed.
* The bank's queue holds no entry for a cluster of that bin of the same
  event, counting the entries appended in the cycle and the one applied.
* The entry that the bank applies, if any, does not read its sum from the
  macro.
* The loader does not read that cluster's store SRAM in the next cycle.
* For a cluster with its secondary flag set, the other bank meets the
  second and third conditions too.

An entry applied up to cycle 219 of its event reads the macro when an
entry of its event applied 4 or more cycles earlier updated the same
address. The model keeps the cycle of the first update of each primary
and secondary sum for this. A nearer update is forwarded, and the first
update of an address adds to 0, so neither takes the read port. An entry
applied after cycle 219 of its event never reads the macro and sets no
flag. The loader reads of every event are listed at its planning cycle,
one cycle ahead of each load cycle.

The free entries ``N`` of the formatter's neutral queue in a grant cycle
``y`` are ``QN`` (24, the size of the queue) less the neutrals held at the
start of ``y`` and the grants of cycles ``y - 5`` to ``y - 1``. A grant
counts there whether or not it forms a neutral. Bank 0 grants when ``N``
is 1 or more and bank 1 when ``N`` is 2 or more, or 1 when bank 0 does not
grant. Bank 1 also holds its grant when either grant of the cycle reads
a secondary sum, since that read uses the other bank's port.

The formatter keeps a charged queue and a neutral queue, each in order of
arrival (lane 0 before lane 1, bank 0 before bank 1). In event cycles 96
to 223 of the framed event, up to two of its candidates leave, first from
the head of the charged queue and then from the head of the neutral
queue, and they are on the pins in the next cycle. A candidate can leave
in its arrival cycle. Candidates of the next event stay queued until its
own frame. The neutrals of the event still queued after its cycle 223 are
dropped and counted in ``NEUTRALS_DROPPED`` in that cycle.

The model stops with a schedule error, and the generator fails, in the
cases listed below. Each is impossible by the interface specification,
sections 6.3 to 6.6.

* An entry finds both link queues full.
* A grant would read a sum that lacks an entry of its cluster.
* The charged queue holds more than 10 candidates, or the neutral queue
  more than 24, at the end of a cycle.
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

The generator runs an arithmetic self-test of the model before it writes
anything. It checks the phi correction at both ends of the range
(``715 - (-715)`` gives ``-10``, ``360 - (-360)`` gives ``-720``), the tie
between two clusters at equal ``d2`` (the lower window index wins), the
quality cut and the bin count with an unordered edge.

For the link queues it checks a conflict on each bank, a merged pair, one
link on each bank, one and two entries that find the home queue full and
go to the other bank with the secondary flag of their own cluster alone
set, an odd-slot entry past a full bank 1 queue in cycles 219 and 220 of
its event (the flag is set only in the first), the schedule error when
both queues are full and a secondary entry applied in its own cycle.

For the neutral pass it checks ``R_0``, ``R_14`` and ``R_15`` and the
loader reads of one bin pair in a small event, and the grants of both
banks with two, one and no free neutral queue entry. A grant of cycle
``y - 6`` is no longer counted in ``N``, those of ``y - 5`` to ``y - 1``
are, and a grant that forms no neutral still holds an entry for five
cycles. It checks a secondary read on either bank, a secondary flag set for another
cluster of the same bin and bank, which must not make the grant read a
secondary sum, the loader on the SRAM of one bank's cluster and on other
SRAMs, and a grant before the bin closes. Beside an apply on the same
bank, a grant goes ahead when the entry is a first update, is forwarded
from 3 cycles back or is applied in cycle 220 of its event, and waits when
the entry reads an address first updated 4 cycles back in cycle 219 of its
event or earlier, or is of the neutral's bin, as it does for a queued
entry of that bin. A queued entry of the same bin of another event does
not hold it. The same cases on the other bank hold or pass a grant that
reads a secondary sum. Every grant case checks the wait reason that the
model records for each bank as well.

For the formatter it checks charged candidates that arrive one cycle
before the frame and leave in its first cycle, arrivals that leave in
their own cycle, charged candidates leaving ahead of queued neutrals,
neutrals left at the frame end (two leave and four are counted in
``NEUTRALS_DROPPED``), and the next event's charged candidates waiting
from its cycle 91 while the framed event's neutrals leave. A charged
queue of 10 and a neutral queue of 24 at the end of a cycle pass. One
candidate more in either, a charged candidate left at the frame end and
an arrival after the frame must each raise the schedule error. For
the memory test it checks a start write one cycle before, in and one cycle
after the cycle of an event start, 224 and 225 cycles after it, a write
with bit 0 at 0, the status in the first and last busy cycle and the
first done cycle, the fail bits of an inverted run and markers in the last
busy cycle and the cycle after. The expected values are written as
numbers, not from the model's constants, except the fill levels of the
neutral queue, which are written from ``QN`` so that its size is set in
one place. The option
``--self-test-wrong`` inserts a wrong expectation and must make the
generator fail.

2.3 Readings of the specification
---------------------------------

The model takes the readings below where the specification leaves room.

* ``SHARED_CLUSTERS`` counts at the neutral grant, whether or not a neutral
  candidate is sent, on the count of the primary and secondary sums
  together. A cluster without a grant by cycle 218 is never counted,
  although it may hold two or more applied links.
* ``N`` counts the neutrals of every event in the neutral queue and the
  grants of every event, and the loader reads that block a grant are
  those of every event with the grant's event parity. In a cycle of an
  event's neutral pass, the neutral queue holds only that event's
  neutrals or those of the event before, which are counted until they
  leave or are dropped in its cycle 223.
* The flags and the touched flags of an event are taken as cleared at the
  end of its cycle 219, so an entry appended or applied in cycle 219 still
  owns them. No link of an event arrives after its cycle 210, so only the
  applies depend on this.
* The queue limits of 10 and 24 candidates are checked at the end of each
  cycle, after the candidates of the cycle have left. Up to two arrivals
  and two leaves in one cycle can therefore pass through a full queue.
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
   ``promised.hex``  10        One promised neutral: bits 39:24 event, 23:16 ``link``, 15:0 ``pt``, in event
                               order; the list ends with a line whose bits 39:24 are 0xFFFF and 15:0 hold the
                               number of events. Written for ``fullevent`` and ``capacity`` alone (section 4.5)
   ``info.txt``      --        Summary of events, drops, applies beside a grant (section 4.6) and expected
                               counters, not read by the testbench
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

The sign-off bench makes one run for each case but ``capacity`` (section
4.5). The runs and what each covers are listed in the table below.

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
                                for free cycles while bank 1 grants (R7), also beside updates that read a sum first
                                updated 4 cycles back (section 4.6)
   ``full``        720          Four full events back to back: uniform and in four bins, linked and unlinked;
                                candidates on the pins and drop counters add up to the items held (R3)
   ``config``      2,744        Every register programmed in mid-event with junk above its field, uncommitted
                                programming with no effect, a whole edge set with unordered and equal edges, one
                                commit between two overlapping events with the same items (R5); read-back, write-only
                                and unmapped addresses, the reserved counter, ``COUNTER_CLEAR``
   ``resets``      2,642        Core reset that drops an event in progress, accesses during it and in the first cycle
                                after it, configuration back to its reset values and re-programmed; APB reset during
                                an event with a write during it and a read right after (R6); a core reset between
                                events with a start marker and items in the last cycle before the release. Last, a
                                further core reset and a wrap event on the emptied link queue, whose bin 13 entries
                                stand at places 0 and 1, below the read index (section 4.7)
   ``limits``      1,784        Track and cluster bin overflow, lone, split and early start markers (M3), stray
                                items, phi at the wrap (M1), one bank saturated by links, with 49 entries queued in
                                the other bank (M4), a late neutral pass that leaves 17 clusters without a grant and
                                3 neutrals in the formatter at the frame end; both lanes choosing between a cluster
                                of bin ``b`` and one in slot 8 of bin ``b+1`` at equal and at nearly equal ``d2``;
                                grants of cycle 218 on either bank still in flight when the next event's pass opens,
                                with ``NEU_ET_MIN`` raised between the two events (section 4.6)
   ``fullevent``   1,104        Seven full events 128 cycles apart, 8 tracks and 8 clusters in every bin. Events 0 to
                                4 carry tracks of quality 0 and clusters of et 100 to 65,535. Events 0 and 1 send
                                cycle ``k`` with the items of bin ``k/4``, events 2 to 4 the same or new items in
                                random order. In events 5 and 6, item ``j`` of each stream is in bin ``j/8``, and
                                track ``j`` lies within 2 units of cluster ``j`` and links to it (pT 1 to 200, quality
                                15, et 60,000 to 65,535). Event 5 sends items ``2k`` and ``2k+1`` in cycle ``k``, and
                                event 6 the same items in random order. Each frame must carry the 128 charged
                                candidates of the link rule and 128 neutrals, each with its cluster's et less the pT
                                linked to it, and ``NEUTRALS_DROPPED`` must stay 0. In 30 cycles the next event's
                                charged candidates wait in the formatter while the framed event's neutrals leave. The
                                run takes ``+promised=1`` (section 4.5)
   ``linkburst``   4,677        Widest windows and no thresholds. Event 0: 12 clusters of bin 7 and 16 issue cycles
                                with lane 0 on slot 0 and lane 1 on slot 2, so one entry of the 16th cycle goes to
                                bank 1. Event 1: 32 such cycles from bins 7 and 8, with 17 entries in bank 1 for both
                                clusters. Event 2: bins 7 and 8 into bank 0 and bins 10 and 11 into bank 1, each past
                                a full queue, so grants wait for the other bank's applies and for its port. Each
                                neutral must carry 65,535 less the pT of all tracks of its cluster, and counter reads
                                after events 0 and 1 must give ``LINKS_DROPPED`` 0, ``NEUTRALS_DROPPED`` 0,
                                ``BANK_CONFLICTS`` 16 and 32 and ``SHARED_CLUSTERS`` 2. Then the conflict traffic of
                                section 4.1, and last 17 wrap events, whose link entries of a closed bin stand at
                                every place of bank 0's link queue, below and above the read index. Bin 13's
                                neutrals must leave only after their entries are applied, with the linked pT taken
                                off (section 4.7)
   ``random``      5,573        Random events, configuration, spacing of at least 128 cycles, junk in idle halves,
                                stray items and ignored markers, from seed 1 and then seed 2 with its own
                                configuration
   ==============  ===========  ======================================================================================

On the RTL of release 2.2, with a neutral queue of 24 entries, the
sign-off bench passed 16 of 16 items, the twelve runs among them, with no
output mismatch (run tb22).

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
sum or count for any cluster of any case.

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
below, with the neutrals found at the pins in run tb22 for ``fullevent``
and in run tq4 (section 4.7) for ``capacity``.

.. table:: Cases with promised neutrals

   =============  ======================================  ======  ========  =================  =====  =======
   Case           Run                                     Events  Promised  Lost in the model  Found  Missing
   =============  ======================================  ======  ========  =================  =====  =======
   ``fullevent``  Bench run with ``+promised=1``          7       896       0                  896    0
   ``capacity``   ``make capacity-bench``, no bench run   14      1,792     44                 1,748  44
   =============  ======================================  ======  ========  =================  =====  =======

The ``capacity`` case (2,000 pin cycles) sends the linked event of
``fullevent`` (its event 5) and then 12 random full events of 128 tracks
and 128 clusters, one every 128 cycles. Their items are spread at random
over the bins, with at most 32 tracks and 12 clusters in one bin, and over
the 64 cycles. Six of them have no links (quality 0), six link every track
to a cluster of its bin, and every cluster's et is 60,000 or more. Event 13
holds 8 tracks and 8 clusters in every bin, sent in bin order. The tracks
of each bin link to its slots 0, 2, 4, 6, 2, 4, 6 and 0, so both lanes of
every issue cycle bring links of two different clusters of bank 0 (pT 1 to
200, quality 15, et 60,000 to 65,535). The model grants every cluster of
events 0 to 12, but two neutrals of event 8 are still in the formatter at
the end of its frame (section 6.2). In event 13, 49 entries find bank 0's
queue full and go to bank 1 for secondary sums, bank 1 holds its grant in
49 cycles for the port, and 42 of its clusters get no grant by cycle 218,
so the model sends 86 of the 128 neutrals. The promised check of this case
therefore fails on a design that follows the model. ``make capacity-bench``
runs the testbench in the simulator on this case (``tools/``) and fails
when the testbench reports an error. On the RTL of run tq4 it reports
exactly these 44 (clusters 0xF6 and 0xF8 of event 8 and 42 clusters of odd
slots in event 13) and no output mismatch, so the target fails on them
alone.

On a copy of the release 2.1 RTL, the ``fullevent`` run misses 23 promised
neutrals (10 in event 5 and 13 in event 6) and the first 13 events of the
``capacity`` case 241, beside their output mismatches (run tb22).

The other runs are checked against the model alone. Two of their events
lose promised neutrals by the design of their traffic, and every loss is
counted in ``NEUTRALS_DROPPED``. Event 3 of ``limits``, a slow sweep,
loses 20 of 124, of which 17 clusters get no grant and 3 neutrals are left
in the formatter at the frame end. Event 4 of ``banks``, whose last three
bins link into bank 0 alone, leaves 2 of 128 clusters without a grant. The
model loses nothing in the other events of the runs.

4.6 Release 2.2
---------------

Release 2.2 of the RTL carries the event parity of each neutral grant
down the neutral pipeline to its candidate, and the accumulator bank takes
the read decision of an update one cycle ahead, from a register. The runs
before this release did not reach the cycles in which either change
matters, so traffic was added for the first and the coverage of the
second is counted.

The item and the sums of a grant meet the threshold four cycles after the
grant. When the next event starts 128 cycles later and issues its bin 0 in
one cycle, its ``R_0`` is 95 and its pass opens in cycle 221 of the event
before, while that event's grants of cycle 218 are still in flight. These
grants must keep the ``NEU_ET_MIN`` and the parity of their own event.
Events 5 to 8 of the ``limits`` run meet this condition twice, once on
each bank, as listed in the table below.

.. table:: Late grants in the limits run

   =====  ============  =======================================================  ==============================
   Event  NEU_ET_MIN    Traffic                                                  Neutrals at the pins
   =====  ============  =======================================================  ==============================
   5      8             Slow sweep. 30 tracks of bin 15 link two a cycle to      14, the last with ``pt`` 100
                        slots 0, 2, 4 and 6 of bin 15, so bank 0's queue holds   in pin cycle 224 of the event
                        entries of bin 15 until cycle 213 and bank 0 grants its
                        last five clusters in cycles 214 to 218. The last is
                        slot 8, without a link, at et 100. The clusters of bins
                        0 to 13 have et 4 and form no neutral
   6      200           Clusters at et 200 and 201 without a link, and at 260    Two, each with ``pt`` 201
                        and 262 with linked pT 60 and 61
   7      200           As event 5 on bank 1, with slots 1, 3, 5 and 7           14, the last with ``pt`` 300
                        linked and slot 9 at et 300                              in pin cycle 224 of the event
   8      400           As event 6, each et 200 higher                           Two, each with ``pt`` 401
   =====  ============  =======================================================  ==============================

``NEU_ET_MIN`` is programmed between events 4 and 5 and between events 6
and 7, and committed in cycle 41 of events 5 and 7. The formatter holds no
other candidate of events 5 and 7 when their late neutrals arrive, so these
leave in cycles 222 and 223 instead of being dropped at the frame end. The
generator fails to write the case unless, for events 5 and 7, the next
event's ``R_0`` falls in cycle 223 of the event, the event has a grant in
cycle 218, the neutral of that grant is above the event's own threshold
and not above the next event's, and it is on the pins in its own frame.

Each change in the table below was made in a copy of ``pfl_neutral.sv``
outside the repository, and the bench was run on the copy (run tb22).

.. table:: Late grant traffic on changed RTL

   =================================================  ===========  ==========================================
   Change                                             Runs failed  Failures of the limits run
   =================================================  ===========  ==========================================
   None                                               none         --
   Threshold chosen by the pass parity, not by the    limits       Pin cycles 1224 and 1608 without their late
   grant's own                                                     neutral
   Candidate parity taken from the pass parity        limits       The same two, and ``NEUTRALS_DROPPED`` 22
                                                                   for 20
   Both, which undoes the change of the release       limits       The same two
   Both, with the cases before events 5 to 8          none         --
   =================================================  ===========  ==========================================

A candidate with the next event's parity is dropped at the frame end, so
either half of the change alone loses both late neutrals. In the simulator
that ``make capacity-bench`` uses, the ``limits`` run passed on the release
RTL and gave the same two mismatches with the change undone (run tb22).

The accumulator bank compares its registered read decision with the rule
in every cycle (assertion ``a_reads_rule``). The decision matters most in
two cases beside a neutral grant. An update whose address its event first
updated exactly 4 cycles earlier reads the macro, with the flag that the
add stage sets in the cycle of the decision, and holds its own bank's
grant while the other bank grants a cluster of another bin. An update
whose address was first updated exactly 3 cycles earlier takes the
forwarded sum, leaves the read port free and lets a grant go ahead. The
generator counts such applies in every case, writes the counts to
``info.txt`` and fails to write ``banks`` unless it holds at least one of
each. The counts are given in the table below.

.. table:: Applies beside a grant

   ==============  ===========================  ================================
   Run             Reads, first update 4 back   Forwarded, first update 3 back
   ==============  ===========================  ================================
   ``workload``    5                            17
   ``forwarding``  0                            0
   ``banks``       4                            12
   ``full``        0                            0
   ``config``      0                            0
   ``resets``      2                            8
   ``limits``      8                            15
   ``fullevent``   0                            0
   ``linkburst``   0                            0
   ``mbist``       0                            1
   ``modes``       1                            3
   ``random``      12                           11
   ==============  ===========================  ================================

``forwarding`` has none, since its neutral passes start after its last
link is applied. In ``banks``, bank 0 reads in cycles 760 to 763 (cycles
168 to 171 of event 4) while bank 1 grants, and forwarded applies meet
grants from cycle 573 (cycle 109 of event 3). In ``limits`` the reads come
from events 5 and 7. On a copy of ``pfl_acc_bank.sv`` whose decision leaves
out the add stage's flag, 10 of the 12 runs stop on ``a_reads_rule``. With
the assertion removed as well, the same 10 runs fail on their outputs
(``limits`` with 22 mismatches), and only ``full`` and ``fullevent`` pass
(run tb22).

The size of the neutral queue is the model's constant ``QN``, 24 in this
release as ``NEUTRAL_QUEUE`` in the RTL. Every case is written with the
checks of this section at that size. With the model at 24 and a copy of
the RTL at 32, five runs failed (run tb22), so the bench sees the size of
the queue.

4.7 Link queue places
---------------------

A bank's next cluster, in bin ``b``, is ready only when the bank's link
queue holds no entry for a cluster of bin ``b`` of the event, counting the
entries appended and the entry applied in the cycle (interface
specification, section 6.4). The queue stores its 16 entries in a ring, so
an entry appended after the write index has wrapped stands at a lower place
than the read index. The last 17 events of the ``linkburst`` run, the wrap
events, check that such an entry holds the grant as any other does.

Each wrap event is sent in the reset configuration. It holds 28 clusters
of et 60,000, one in bin 2, three in bin 13 and twelve in each of bins 14
and 15. Bin 2's tracks put both lanes of each issue cycle on its cluster,
for one merged entry of bank 0. Bin 14's first twelve tracks link two an
issue cycle to clusters of bins 14 and 15 in bank 0, and its last two to
slots 0 and 2 of bin 13, with pT 1,000 and 2,000. The wrap events follow
the conflict traffic, one every 128 cycles from pin cycle 2,357.

The places count from the core reset of the conflict traffic (section 4.1).
Event 0 after that reset leaves 79 entries in bank 0, so the first wrap
event, event 1 after the reset, begins at place 15. Its four merged entries
of bin 2 take places 15 and 0 to 2, the links of bins 14 and 15 places 3 to
14 and bin 13's entries places 15 and 0. Bin 13 closes in event cycle 123
with the read index at 11, and its two entries are applied in cycles 127
and 128. Bank 0 must then grant slot 0 in cycle 129 and slot 2 in cycle
130, and their neutrals are on the pins in cycles 135 and 136 with pt
59,000 and 58,000.

No core reset is made among the wrap events. A core reset clears the status
counters, and the counters at the end of the traffic tell the cycle of the
racing ``COUNTER_CLEAR`` in the conflict traffic. With a core reset after
that clear, every cycle of the clear gives the same counters, and the
generator refuses the case. Each wrap event takes 14 places of bank 0
besides its merged entries of bin 2, so the number of these moves bin 13's
entries from one event to the next. The first of the two entries stands at
each of the 16 places at least once, as the table below gives.

.. table:: Places of bin 13's entries in the wrap events of the linkburst run

   =============  ==============  ============  ==========  ====================
   Event after    Merged entries  Bin 13 entry  Read index  Entries below the
   the reset      of bin 2        places        at closing  read index
   =============  ==============  ============  ==========  ====================
   1              4               15, 0         11          The second
   2              4               1, 2          13          Both
   3              1               0, 1          12          Both
   4              4               2, 3          14          Both
   5              4               4, 5          0           None
   6              1               3, 4          15          Both
   7              4               5, 6          1           None
   8              3               6, 7          2           None
   9              4               8, 9          4           None
   10             1               7, 8          3           None
   11             4               9, 10         5           None
   12             3               10, 11        6           None
   13             4               12, 13        8           None
   14             1               11, 12        7           None
   15             4               13, 14        9           None
   16             3               14, 15        10          None
   17             0               12, 13        8           None
   =============  ==============  ============  ==========  ====================

The generator derives each place from the count of bank 0's entries since
the last core reset, and the read index from the count of its applies. For
every wrap event it writes both to ``info.txt``, with the cycles in which
bin 13's entries are applied and granted and the cycle and pt of their
neutrals. It fails to write the case unless bin 13's entries are still
queued when their bin closes and are granted after they are applied, the
first entry stands at each of the 16 places over the events, and some
events but not all hold an entry below the read index. The testbench
compares every output cycle with the model, so the cycle and the pt of
every neutral are checked.

Since ``linkburst`` can take no core reset among its wrap events, the
``resets`` run ends with one more wrap event, sent as event 0 after a core
reset at pin cycle 2,307, in the reset configuration. It has four merged
entries of bin 2, which take places 0 to 3 of the empty queue, and the
links of bins 14 and 15 take places 4 to 15. Bin 13's entries then stand
at places 0 and 1, both below the read index of 12 when bin 13 closes in
event cycle 123. The generator refuses to write the case unless the model
gives these places and the cycles and pt of wrap event 1 above.

The ``linkburst`` and ``resets`` runs were made on two versions of
``pfl_acc_arb.sv``, with the results in the table below. The earlier
version takes an entry's place behind the read index 5 bits wide, so an
entry stored below the read index gives 17 or more and is never counted
against the fill. The current version takes the place 4 bits wide and then
compares it with the fill. The ``resets`` run of tq3 and tq4 ended before
the wrap event.

.. table:: Runs of linkburst and resets on the two versions of the arbiter

   =====  =============  ==============================  ===========================================================
   Run    Case           RTL                             Result
   =====  =============  ==============================  ===========================================================
   tq3    ``linkburst``  Place taken 5 bits wide         ``BENCH FAIL`` with 72 output mismatches, 19 in each of wrap
                                                         events 2, 3 and 4 and 15 in wrap event 6. These are the
                                                         events whose two bin 13 entries both stand below the read
                                                         index. In events 2 to 4 both neutrals of bin 13 are on the
                                                         pins six cycles early with pt 60,000, as if no track were
                                                         linked. In event 6 slot 0's neutral leaves six cycles early
                                                         with pt 60,000, and slot 2's one cycle early with its right
                                                         pt. The other eleven runs pass
   tq4    ``linkburst``  Place taken 4 bits wide, then   ``BENCH PASS`` with no mismatch, as do the other eleven
                         compared with the fill          runs
   tq5    ``resets``     Place taken 5 bits wide         ``BENCH FAIL`` with 19 output mismatches, all in event
                                                         cycles 129 to 148 of the last event (pin cycles 2,499 to
                                                         2,518). Both neutrals of bin 13 are on the pins in event
                                                         cycles 129 and 130 with pt 60,000, six cycles early, and
                                                         the twelve linked neutrals of bins 14 and 15 behind them
                                                         leave five cycles early
   tq6    ``resets``     Place taken 4 bits wide, then   ``BENCH PASS`` with no mismatch
                         compared with the fill
   =====  =============  ==============================  ===========================================================

Runs tq3 and tq4 were made in the simulator and in Verilator, with the
same results, and tq4 also in the sign-off bench, whose design and bench
checks passed with its twelve runs. In event 1 only the second entry
stands below the read index, and the first, still queued, holds the grant,
so tq3 passes there. The ``linkburst`` run now takes about 0.3 s in the
simulator and 0.2 s in the sign-off bench, and the twelve runs of the
sign-off bench take 1.8 s together.

Runs tq5 and tq6 were made in the simulator and in Verilator, which gave
the same mismatch lines for tq5. The sign-off bench on the RTL of tq6
passed its design and bench checks with the twelve runs. The ``resets``
run takes about 0.8 s in the simulator, 0.4 s in Verilator and 0.2 s in
the sign-off bench, whose twelve runs take 1.4 s together.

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

The figures of this section come from run cap7 of ``python3
tests/gen_cases.py --capacity`` (65 s) with a neutral queue of 24
entries. It prints the slowest sweep found, the losses of the capacity
events with the bound that the sweep sets on them, and the fullest
formatter queues. Its figures of sections 6.1, 6.2 and 6.4 equal those of
the earlier run cap6 on the same RTL and model.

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
6.3, so only the neutral pass and the formatter can lose a candidate. A
cluster loses its neutral when it gets no grant by cycle 218, or when its
neutral is still in the formatter after cycle 223. The losses were
measured with the model on single events of 128 tracks and 128 clusters
and on partly full ones, in the groups listed below. Items are placed in
the middle of their bin, sent two a cycle from event cycle 0, in bin order
or at random over the 64 cycles. Clusters of one bin lie 115 units apart in
phi, and a linked track lies within 4 units of a cluster of its bin drawn at
random, so it links to that cluster under the reset configuration. In the
groups linked on bank 0 only, the cluster is drawn among the even slots.
One group takes instead the linked event of the ``fullevent`` run, whose
track ``j`` links to cluster ``j``, in 20 random orders. Tracks have a pT
of 1 to 200 and clusters an et of 60,000 or more, so every grant forms a
neutral.

The full events are given in the table below. Lost counts the neutrals
lost in the group and Mean the neutrals lost per event. No grant and Frame
end split Lost by where the neutrals were lost. Early counts the frame
slots left empty before cycle ``R_0 + 5``, and By links the neutrals lost
beyond the same items without links.

.. table:: Neutrals lost in full events of 128 tracks and 128 clusters

   ================================================  ======  ======  ====  ====  =====  ========  =========  =====  ========  ============================================
   Group                                             Events  Losing  Most  Lost  Mean   No grant  Frame end  Early  By links  Cause
   ================================================  ======  ======  ====  ====  =====  ========  =========  =====  ========  ============================================
   8 and 8 in every bin, no links, bin order         1       0       0     0     0.00   0         0          0      0         --
   8 and 8 in every bin, no links, random order      20      0       0     0     0.00   0         0          0      0         --
   8 and 8 in every bin, linked, bin order           1       0       0     0     0.00   0         0          0      0         --
   8 and 8 in every bin, linked, random order        20      0       0     0     0.00   0         0          0      0         --
   8 and 8, one link a cluster, random order         20      0       0     0     0.00   0         0          0      0         --
   8 and 8 in every bin, linked on bank 0 only       1       1       17    17    17.00  17        0          0      17        Links
   Random over the bins, no links                    100     10      4     20    0.20   1         19         18     0         Idle lanes (9), grant rate (1)
   Random over the bins, linked                      100     11      6     26    0.26   3         23         22     1         Idle lanes (9), grant rate (1), links (1)
   Clusters 9 and 7 in turn, no links                5       5       4     20    4.00   20        0          0      0         Bank imbalance (5)
   Clusters 9 and 7 in turn, linked                  5       5       5     20    4.00   20        0          0      0         Bank imbalance (4), links (1)
   Clusters 9 and 7 in turn, linked on bank 0 only   5       5       10    40    8.00   40        0          0      20        Links (5)
   Clusters 11 and 5 in turn, no links               5       5       3     15    3.00   15        0          0      0         Bank imbalance (5)
   Clusters 11 and 5 in turn, linked                 5       5       5     18    3.60   18        0          0      3         Bank imbalance (3), links (2)
   Clusters 11 and 5 in turn, linked on bank 0 only  5       5       9     36    7.20   36        0          0      21        Links (5)
   One track in bin 0, no links                      5       0       0     0     0.00   0         0          0      0         --
   One track in bin 0, linked                        5       0       0     0     0.00   0         0          0      0         --
   One track in bin 0, linked on bank 0 only         5       5       16    71    14.20  71        0          0      71        Links (5)
   Worst counts found by search, no links            1       1       10    10    10.00  0         10         10     0         Idle lanes
   Worst counts found by search, linked              1       1       8     8     8.00   8         0          0      8         Links
   Worst found, linked on bank 0 only                1       1       21    21    21.00  21        0          0      21        Links
   ================================================  ======  ======  ====  ====  =====  ========  =========  =====  ========  ============================================

The groups with clusters in turn place 8 tracks in every bin. The group
with one track in bin 0 places 9 tracks in bins 1 to 7, 8 in bins 8 to 15
and 8 clusters in every bin. The search moved single items between bins
from six random starts and kept every move that lost no fewer neutrals. A
loss is put down to links when the same items without links lose fewer,
to idle lanes when the frame left a slot empty before ``R_0 + 5``, to bank
imbalance when one bank loses while the other ends its walk before cycle
218, and to the grant rate otherwise. A By links count can be lower than
the losses put down to links, since the same items without links can
lose more in another event of the group.

A full event needs every one of the 256 slots of its frame, so each empty
slot loses a neutral. The causes are these.

* Idle lanes. Charged candidates arrive from cycle 91 and neutrals from
  ``R_0 + 5``, so the slots of cycles 96 to ``R_0 + 4`` carry charged
  candidates alone. The charged queue holds at most 10 when the frame
  opens, so a lane that is idle for more than ten lane cycles before then
  leaves a slot empty. In the random full events, 40 of the 46 lost
  neutrals are such slots.
* Grant rate. A slot after ``R_0 + 4`` is left empty when neither queue
  holds a candidate of the event, because the banks grant one cluster a
  cycle each, only clusters of their own slot parity and not while the
  loader reads the cluster's SRAM. The neutrals that this delays are left
  in the formatter at the frame end, or their clusters get no grant by
  cycle 218.
* Bank imbalance. Neither bank grants without a free neutral queue entry.
  With 9 and 7 or 11 and 5 clusters in turn, bank 0 holds more clusters
  than bank 1, and after those waits it still has clusters left at cycle
  218 when bank 1 has ended its walk. With a neutral queue of 32 entries
  these groups lost nothing (run cap3).
* Links. A bank grants beside its own apply unless the applied entry reads
  its sum from the macro or an entry of the neutral's bin is queued, and a
  grant that reads a secondary sum needs the same of the other bank. Links
  drawn among the clusters of both banks cost at most 2 neutrals in any
  event measured but the worst one found by the search, which loses 8 to
  them. Links into bank 0 alone overflow its queue into bank 1 for
  secondary sums, and bank 1 does not grant beside a grant that reads one,
  so bank 1's clusters go without a grant. In the full event of 8 and 8 in
  every bin, bank 1 lost 17 and waited for the port in 23 cycles of the
  pass. In event 13 of the ``capacity`` case, whose two lanes link to two
  different clusters of bank 0 in every issue cycle, 49 entries go to
  bank 1 and bank 1 loses 42 (section 4.5).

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
   104    0, 0                            0, 0
   112    0, 0                            0, 0
   120    0, 0                            0, 0
   =====  ==============================  ==============================

The fullest events that lose nothing are therefore the full event with 8
tracks and 8 clusters in every bin, without links or with links drawn
among the clusters of its bins, in bin order and in every random order
tried, and random events of up to 120 tracks and 120 clusters, with or
without links. Random full events lose 0.20 neutrals per event without
links and 0.26 with links, at most 4 and 6. These bounds hold for the events
measured, not for every distribution. The ``fullevent`` run checks the
unlinked and the linked full event at the pins, and the ``capacity`` case
the losses of random full events (section 4.5).

6.3 Bound set by the sweep
--------------------------

The sweep of the interface specification, section 6.2, fixes the first
cycle in which each candidate can be at the formatter: a charged
candidate in its track's issue cycle plus 13, a neutral of bin ``b`` in
cycle ``R_b + 5``, and neither sooner, whatever the neutral pass does. The
capacity run counts for every event the candidates that no neutral pass
could place, at any grant rate, in any grant order and with queues of any
size (``frame_bound`` in the case generator): it fills each of the two
slots of every cycle from 96 to 223 with any candidate that has arrived.
All candidates of an event share the frame's last slot as their
deadline, so no other order places more. The run stops with an error if
the model loses fewer than this bound in any event; a bound raised by one
candidate stopped it at the first event, as it should.

In the full events of section 6.2 the bound is 0 in every group but the
ones listed in the table below.

.. table:: Losses against the bound set by the sweep (run cap7)

   ======================================  ======  ====  =====
   Group                                   Events  Lost  Bound
   ======================================  ======  ====  =====
   Random over the bins, no links          100     20    18
   Random over the bins, linked            100     26    22
   Worst counts found by search, no links  1       10    10
   ======================================  ======  ====  =====

The losses to idle lanes are therefore the sweep's: no change of the
neutral pass or of the formatter's queues removes them. The losses above
the bound, 2 and 4 neutrals in the random full events and all those of
the groups with bank imbalance or with links into bank 0 alone, are the
neutral pass's own.

The same run draws 1,000 further random full events and computes the bound
alone: 81 of them cannot be kept whole by any neutral pass, with 0.18
candidates an event and at most 6. A search by simulated annealing over
full events (run cap13: 40 starts, half of them slow sweeps with the
clusters in the first bins and the tracks in the last, 4,000 steps of up
to four moves of up to three items each) found one whose bound is 36
candidates, with tracks 0, 0, 0, 0, 0, 0, 0, 0, 23, 24, 22, 31, 0, 2, 19,
7 and clusters 0, 0, 0, 0, 10, 12, 5, 12, 11, 12, 12, 12, 10, 9, 12, 11 by
bin. The same search with the first load and issue moved 4 cycles earlier
(68 and 74) found 28, and moved 8 cycles earlier (64 and 70) 19. In such
events the sweep waits for the loader in bins without tracks, so an
earlier start alone does not let every full event fill the frame (design
review, section 10, N21).

6.4 Formatter queues
--------------------

Charged candidates arrive from event cycle 91 to ``issue_end(15) + 13``,
at most two a cycle, and neutral candidates from ``R_0 + 5`` to 223, at
most one from each bank. The model checks at the end of every cycle of
every case and of the capacity runs that the charged queue holds at most
10 candidates and the neutral queue at most 24, and that no charged
candidate is left at the end of its frame. The fullest queues seen hold
exactly 10 and 24, in the cases and in the capacity events alike. The
charged queue reaches 10 in ``forwarding``, ``banks``, ``full``,
``config``, ``limits``, ``fullevent``, ``random`` and ``capacity``, and
the neutral queue reaches 24 in ``workload``, ``banks``, ``full``,
``config``, ``limits``, ``fullevent``, ``random`` and ``capacity``.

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
* An entry applied after cycle 219 of its event, which never reads the
  macro. A read there could only delay a grant of the next event, whose
  pass starts in its cycle 95 (cycle 223 of this event) at the earliest.
  With the slowest sweep found (section 6.1) the last link arrives by cycle
  202 and the last entry is applied by cycle 217, so no case can show the
  rule at the pins. The model's self-test checks it.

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
