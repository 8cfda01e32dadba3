.. ===========================================================================
.. tb_eco1_bench.rst : ECO 1 testbench, coverage and mutants
.. ===========================================================================

=====================================
ECO 1 testbench, coverage and mutants
=====================================

ECO 1 turns status counter slot 7 (0x11C) into ``BANK_CONFLICTS``. The
release 1.2 testbench expects 0 there, so on the patched RTL it failed in
8 of its 9 runs, each on slot 7 alone (``full`` has no conflict), in run
tb1 (``signoff run --only design,bench`` on commit 50481e6). The model,
the case generator and the testbench were changed by the patches
``eco/2_model.patch``, ``eco/3_cases.patch`` and ``eco/4_bench.patch``,
which ``make eco1-rtl`` applies to the copy under ``build/eco1/src``. Runs
tb2 to tb5 were made on commit 189c7ab.

1 Changes
=========

The model counts a conflict when both lanes bring a link to one bank for
two different clusters, before the queue's full test, and counts it one
model cycle after the arbitration cycle in which it counts
``LINKS_DROPPED``. The count therefore lands two cycles after the link, one
after ``LINKS_DROPPED``. A core reset drops a count still on its way. Its
self-test adds six bank cycles: a conflict on each bank, a merged pair, one
link on each bank, and a second link dropped at a full queue.

Every case that reads the counters now checks slot 7 against the model.
The workload keeps its no-drop rule, with conflicts left out of it, as
they drop nothing. Two kinds of access may now meet counting on purpose.
A racing read of ``BANK_CONFLICTS`` is written as kind 7 of ``apb.hex``,
with the counter's value at both ends of the access window in the data
(low half the lowest, high half the highest). Because the counter counts
by one, every value in that range is one the counter takes in the window,
and a torn or stale read falls outside it. A racing ``COUNTER_CLEAR``
makes ``counters.hex`` hold one set of nine counters for each cycle in
which the clear may act, and the testbench requires that one set holds
for all nine. The window is the access's 25 cycles with a margin of 3
cycles on each side. The generator requires that the clear meets a count
of both ``LINKS_DROPPED`` and ``BANK_CONFLICTS`` in every cycle of it, so
the two counters tell the cycle, and a clear that loses to the count or a
count that lands a cycle early matches no set.

The new case ``conflicts`` (902 pin cycles) holds the directed traffic
listed in the table below. The testbench runs it as its tenth run.

.. table:: Case conflicts

   =========  ==================================================================================
   Event      Traffic and accesses
   =========  ==================================================================================
   0          Bin 8: conflicts on bank 0 (slots 0 and 2, 10 and 6) and bank 1 (1 and 3, 9 and
              11), merged pairs on both banks, one link on each bank, lone links (4 counted)
   1          64 conflicts in consecutive issue cycles on banks 0 and 1 in turn, no drop; an APB
              reset of 6 ``pclk`` cycles among them, then two reads of slot 7 while it counts
              (21 to 50 and 49 to 68); exact reads of slot 7 (68) and ``LINKS_DROPPED`` (0)
   2          Dropped by a 30-cycle core reset while it waits for its sweep
   0 (again)  Starts in the first input cycle after the release; 64 conflicts on bank 0 from its
              first issue cycle, the second link dropped in each of the last 49; a read of slot 7
              while it counts (0 to 14), then ``COUNTER_CLEAR`` while both counters count
   =========  ==================================================================================

Saturation is checked by a unit bench of the patched ``pfl_regs``
(``tb/pfl_regs_eco1_tb.sv`` in the copy, ``make eco1-regs-bench``). At the
top level it needs 65,535 conflict cycles, at most 64 in an event, so
1,024 events and about 131,000 pin cycles. Their case files would take
about 13 MB, twice the testbench's limit of 65,536 lines, and the
generator about 16 s. The run itself would take about 5 s in Verilator,
but every gate-level and mutant run repeats it. The unit bench drives the
arbiter's flag directly, so it also checks the lag, a clear in a counting
cycle and a reset to the exact cycle.

2 Results
=========

The results are listed in the table below.

.. table:: Runs tb1 to tb5

   ======  ==========================================  ======================================================
   Run     What                                        Result
   ======  ==========================================  ======================================================
   tb1     release 1.2 testbench on the patched RTL    1 of 9 runs pass, the others fail on slot 7; on the
           (sign-off), and on the release RTL          release RTL 9 of 9 pass
           (Verilator, the sign-off's command line)
   tb2     sign-off ``lock,design,bench,coverage``     design 14 of 14, bench 14 of 14 (10 of 10 runs pass),
           (``build/signoff/eco1_bench``)              coverage 3 of 3; lock not applicable in the worktree
   tb3     sign-off ``mutants``                        26 of 30 caught (26 needed), control 17 of 20 (14
           (``build/signoff/eco1_mutants``)            needed), 263 s
   tb4     patched testbench on the release RTL and    release RTL: 9 of 10 runs fail, each on slot 7;
           on changed copies of the patched RTL        changed copies: see section 3
   tb5     ``make eco1-regs-bench``                    335 checks, 0 errors; fails on each of four changed
                                                       copies of ``pfl_regs``
   ======  ==========================================  ======================================================

Run tb2 printed the lines below.

::

   PASS  bench        14 of 14 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 14 s
   figures: bench_cycles=3280 bench_event_interval_cycles=128 bench_latency_cycles=224
   lines 99.519 % (at least 90), 828 of 832 covered
   branches 96.262 % (at least 90), 309 of 321 covered

All ten runs together simulate in 0.665 s. The bench before and after the
patches is compared in the table below.

.. table:: Testbench before and after

   ===============================  =====================  =====================
   RTL                              Release 1.2 bench      Patched bench
   ===============================  =====================  =====================
   release 1.2                      9 of 9 pass (tb1)      1 of 10 pass (tb4)
   patched (ECO 1)                  1 of 9 pass (tb1)      10 of 10 pass (tb2)
   ===============================  =====================  =====================

The sign-off's lock check compares the project with a locked copy beside
the main checkout, which a worktree does not have. The 49 locked files
were compared with the worktree by content, and all are equal. ``signoff
lock`` on the main checkout, whose locked paths the branch leaves as they
are, printed LOCK PASS.

Run tb3 drew two mutants in the new logic, both caught:
``inc_bank_conflicts`` stuck at 0 (by ``forwarding``) and bit 7 of counter
7 stuck at 1 (by ``full``). Its seven survivors are the known ones of the
verification plan, section 8: ``pass_start`` never reset, bit 52 of the
high cluster item, lane 1 ``track_eta[2]`` in window slot 0, bit 61 of a
cluster SRAM's ``mem_din``, ``arr_link[1]`` in the bank 1 hit, a track
SRAM's ``req`` stuck at 1 and a cluster SRAM's ``dout_valid`` stuck at 1.
The draw for all modules meets the bar with no margin, as it did for
release 1.1.

3 Checks seen to fail
=====================

Each new check was run once on an input that it must reject, as listed
in the table below. The rows on the RTL belong to run tb4 and those of the
unit bench to run tb5. The changed copies lie under ``build/`` and were
never committed.

.. table:: Failures on bad inputs

   =============================================  ==============================================================
   Bad input                                      Outcome
   =============================================  ==============================================================
   Release RTL under the patched bench (tb4)      9 of 10 runs fail, in both simulators; each error is on slot 7,
                                                  and the ``conflicts`` reads while counting give 0 against 21 to 50
   Flag register in ``pfl_regs`` bypassed         ``conflicts`` fails: ``LINKS_DROPPED`` and ``BANK_CONFLICTS`` both
                                                  0x1C, no outcome matches; the other runs pass
   Clear losing to the count in slot 7            ``conflicts`` fails: 0x1E against 0x1C, no outcome matches
   Merged pairs counted                           9 of 10 runs fail
   Conflict counted only when accepted            ``conflicts`` and ``limits`` fail
   ``bank_conflict`` or ``inc_bank_conflicts``    all runs pass (see section 4)
   without reset
   Unit bench, hold at 0xFFFF removed (tb5)       301 errors, the counter wraps to 0
   Unit bench, ``bank_conflict`` without reset    3 errors, a count after a reset between two edges
   Unit bench, clear losing to the count          8 errors
   Unit bench, flag register bypassed             6 errors, the count lands one cycle early
   Model with merged pairs counted                self-test fails: merged pair (1, 0) against (0, 0)
   Model counting only accepted second links      self-test fails on both dropped cases
   Generator, clear 30 cycles early               no count of both counters in cycle 737
   Generator, racing read before the conflicts    meets no count
   Generator, racing read in the APB reset        held by an APB reset
   Generator, racing read over the clear          overlaps a write
   Generator, release start one cycle late        four rule failures of the core reset, and
                                                  not the first cycle after a release
   ``counters.hex`` cut inside an outcome,        ``counters.hex has no line 48`` to 53, and
   ``apb.hex`` kind 8                             ``apb.hex line 1 has kind 8``
   =============================================  ==============================================================

The changed copies were run through the sign-off's Verilator command line,
and the release RTL also in the simulator (``make eco1-bench-sim`` with
``ECO1_SIM_DESIGN`` naming a ``design.json`` of the release RTL), which
exits with an error.

4 Not checked
=============

* A lost reset of either new flag register changes nothing at the pins in
  functional mode. Without its reset, each flag loads 0 at the first edge
  of a core reset, since the lanes' valid bits and the other flag are
  reset, and the synchronized reset spans at least two edges. The unit
  bench catches the ``pfl_regs`` one with a reset between two edges, and
  the arbiter's is not checked.
* Saturation is checked on ``pfl_regs`` alone, not at the top level.
* The top level checks a racing read or clear against a window of 32
  cycles, not the exact cycle, which depends on the clock phases. The
  exact lag and the clear in a counting cycle are checked by the unit
  bench.
* A core reset with a conflict count on its way is not driven at the top
  level, since the generator keeps a core reset 40 cycles from every
  count. The unit bench resets while counting.
* The first link of a cycle is never dropped (``pfl_acc_arb.sv`` line 84,
  uncovered): the queue applies an entry in every cycle with an arrival, so
  it never starts a cycle full. The model's self-test of two dropped links
  is a state that the block cannot reach.
* Gate-level runs of the patched bench (the sign-off's ``gatesim``) need
  the ECO netlist and were not run.
