.. ===========================================================================
.. ln_release23.rst : release 2.3 link-queue test of a grant
.. ===========================================================================

===============================================
Release 2.3: link-queue test of a neutral grant
===============================================

Release 2.3 mends one fault of release 2.2: a bank could grant a neutral
of bin ``b`` while links to clusters of bin ``b`` still waited in its link
queue, whenever those entries were stored below the queue's read index.
The neutral then left early with a sum that missed the queued links.
Every layout run below used ``LAYOUT_THREADS=8``.

1 Cause and fix
===============

The arbiter keeps, for each bank and event parity, the bins of the
entries held in the link queue, and a grant of bin ``b`` waits while its
bit is set (interface specification, section 6.4). An entry counted when
its place behind the read index was below the queue's fill:

.. code-block:: text

   if (5'(4'(entry) - head_next) < fill_next[bank]) begin

A size cast evaluates its operand as an assignment to that width does, so
the subtraction was made 5 bits wide. An entry stored below the read
index, once the 16-entry ring had wrapped, gave 17 or more and was never
counted. The place is now taken 4 bits wide and then compared with the
fill. No other size cast in the RTL wraps a queue or pointer index: the
binners' ring pointers are as wide as their rings, and the formatter's
queue steps wrap by an explicit compare.

2 Bench before and after (runs tq3 to tq6)
==========================================

Two bench runs now drive the case (verification plan, section 4.7). The
``linkburst`` run ends with 17 wrap events, whose bin 13 entries stand at
every place of bank 0's queue, and the ``resets`` run ends with a core
reset and the wrap event on the emptied queue, whose bin 13 entries stand
at places 0 and 1 with the read index at 12 when the bin closes. On a
copy of the release 2.2 arbiter both fail:

.. code-block:: text

   linkburst (tq3):  traffic done: 4677 cycles, 72 output mismatches
                     BENCH FAIL
   resets (tq5):     MISMATCH pin cycle 2499: expected last 0 valid 01 data 0000000000000000_0001a2d2c2f8ea60
                                              actual last 0 valid 11 data 0001a2d2c2f8ea60_0001a0c002f8ea60
                     BENCH FAIL

In both, bin 13's neutrals leave six cycles early with pt 60,000, where
the model sends them after their entries are applied, with pt 59,000 and
58,000. With the mend both runs pass (tq4 and tq6), in the simulator and
in Verilator. The capacity case gains a uniform full event whose two
lanes link to two clusters of bank 0 in every issue cycle. The model and
the RTL both lose 42 of its neutrals (bank 1's grants wait behind bank
0's secondary reads), so the capacity bench now finds 1,748 of 1,792
promised neutrals, as before the mend.

3 Synthesis and layout (runs sy31 and pl58)
===========================================

Synthesis gives 123,107 cells and 18,949 registers (release 2.2: 123,043
and 18,949), with an estimated 0.18 ns to spare. The committed flow laid
the netlist out in about ten minutes (run pl58, DEF ad436dc8). The figures
are compared with release 2.2 in the table below.

.. table:: Layouts of releases 2.2 and 2.3

   ==============================================  ==============  ==============
   Figure                                          2.2 (pl57)      2.3 (pl58)
   ==============================================  ==============  ==============
   global route, before repair (ns)                -1.844, -36.6   -0.794, -13.6
   global route, after repair (ns)                 -0.366, -0.8    -0.513, -1.8
   final setup, flow's extraction (ns)             --              +0.035
   final hold, flow's extraction (ns)              --              +0.022
   trunk stage, rounds to pass                     8               12
   placed cells                                    146,996         148,303
   standard-cell area (um2)                        2,437,046       2,453,782
   ==============================================  ==============  ==============

The small change of the netlist gave global placement another start. The
lanes now lie in the east half and the binners, the arbiter and the
formatter in the west half, the mirror of pl57. The formatter's output
registers stand farther from the east pins, so ``cand_valid[0]``'s
register drives 0.173 pF with 1.09 ns of slew into a repair buffer. The
trunk stage passed in its twelfth and last round. The layout met timing
and was kept; the slow view's miss on ``cand_valid[0]`` (section 6)
stands listed.

4 Clock-pin slew (runs st58, r28, pl59 and st59)
================================================

The slack and electrical groups of the sign-off on pl58 (run st58) passed
with setup +0.045 ns and hold +0.050 ns. The whole sign-off with
``--record`` on that build (run r28) passed 28 checks and failed one:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 660 s
           fail slew/func/typ_1p20V_25C: 154.61 ps (at most 150), g_lane[1].u_lane.g_carry[8].tag_q[0]$_DFF_P_/CLK; 1 of 19061 pins over
           fail slew/shift/typ_1p20V_25C: 154.61 ps (at most 150), g_lane[1].u_lane.g_carry[8].tag_q[0]$_DFF_P_/CLK; 1 of 19061 pins over

The register is the only load of a leaf net of the tree behind a clock
gate, driven by a ``sg13g2_buf_1`` that the tree builder placed as a
delay 212 um away, with 0.033 pF of wire. The flow times clock slew only
against Liberty's limits at the slow and fast corners, while the
sign-off holds register clock pins to 150 ps at the typical corner. On
the extracted pl58, register clock pins read 1.57 to 1.69 times their
typical slew at the slow corner, and this pin 0.262 ns. The ECO stage
now sizes up the tree driver of any register whose clock pin reads more
than 0.22 ns at the slow corner, which keeps it under 140 ps at the
typical corner. In pl59 it made that buffer a ``sg13g2_buf_2``:

.. code-block:: text

   eco: clkbuf_leaf_5__001137_ from sg13g2_buf_1 to sg13g2_buf_2 for g_lane[1].u_lane.g_carry[8].tag_q[0]$_DFF_P_/CLK, 0.143 ns
   eco: 1 tree drivers sized for register clock-pin slew

The clock, slack and electrical groups passed on pl59 (run st59), with
setup and hold as on pl58. The trunk stage passed in its twelfth round
again, and the flow's final timing read +0.035 ns and +0.022 ns. pl59 was
made in a copy and then again by the committed flow of 096f91a, both
with DEF 1066b5ad.

5 Sign-off (runs r29 and mp59)
==============================

The whole sign-off with ``--record`` on the build of pl59 (run r29) ended
in SIGNOFF OPEN, 29 checks passed and only the goal ``cell_area_um2``
open. Its lines are in ``r29_signoff.txt``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 672 s
   PASS  lvs          12 of 12 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1325 s
   PASS  mutants      2 of 2 items passed, 1543 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail cell_area_um2: 2.4538e+06 (at most 2.1e+06)
   figures: setup_slack_ns=0.045468 hold_slack_ns=0.050055 power_mw=66.423

Coverage stands at 99.59% of lines and 97.97% of branches, and 27 of 30
and 18 of 20 mutants are caught. Survivors 8 and 14 of the first draw and
92 and 102 of the control draw are those of release 2.2. Survivor 5
leaves one collar's test value register without its reset, which by a
reading of the RTL reaches no output (release notes, section 2.3). The
static drop is 0.158% on VSS and 0.070% on VDD on the workload. The
memory test configuration (``make mbist-power``, run mp59) measured
93.858 mW with a static drop of 0.133% on VSS and 0.118% on
VDD.

The project's checks on pl59 pass: floorplan, padding with 0 of 40,885
cells without their padding, the reset simulations of the RTL and of the
routed netlist, scan shift through the eight chains, both rule reports
with 935 trunk nets and no wire on the 69 reserved groups, the pin
comparison, equivalence of the synthesized netlist with the RTL (run eq4)
and of the routed netlist with the synthesized one (run eq5), and the
fault bench on the routed netlist (run lfb4: 17 of 17 cases, 13 of 13
failing without their fault). Two fail and are listed: the capacity bench
(1,748 of 1,792) and the slow view's timing arcs (section 6).

6 Hand-off views
================

The slow Liberty view times ``cand_valid[0]`` 6.3 ps later than the
routed netlist, against the hand-off check's bound of 5 ps:

.. code-block:: text

   cand_valid[0]    max        1.6621     1.6558    -0.0063  over the bound
   FAIL timing arcs: 1 of 40 port timings of build/handoff/pfl_linker_slow.lib differ from the netlist's

The register of ``cand_valid[0]`` drives 0.173 pF with 1.09 ns of slew
into a repair buffer toward the east pins. The other 39 port timings of
the slow view lie within 2.2 ps, and those of the typ and fast views
within 1.3 and 0.7 ps. The view is the pessimistic side. As in release
2.1, whose view missed on ``cand_last`` by 5.4 ps, the item stands in
``signoff/pending`` under ``timing_arcs_slow``. The views under
``views/`` are those of pl59.

7 Test command (runs ci34 and ci35)
===================================

``make ci`` on a clean clone of 4124beb with a cleared environment and an
empty home folder passed in 1,589 s, with the DEF equal to pl59's by
SHA-256 (1066b5ad). The capacity bench was the one listed failure. Run
ci35, the same on 185de21, whose later commits changed documents and
records only, passed in 2,007 s with the same DEF and the same listed
failure.

8 Not run, and open
===================

The cell-area goal is open at 2,453,784 um2, and the capacity bench and
the slow view's timing arcs stand in ``signoff/pending``. The requirement
that every event of up to 128 tracks and 128 clusters keeps every neutral
is not met. ``--release``, the kit's extra DRC rules and a timed
gate-level fault run were not run.
