.. ===========================================================================
.. ln_release30.rst : release 3.0 link pass and fixed neutral pass
.. ===========================================================================

=======================================================
Release 3.0: link pass in arrival order, fixed neutrals
=======================================================

Release 2.3 lost neutral candidates in full events: 42 of 128 in every
uniform event whose two lanes link to two clusters of bank 0 in each issue
cycle, and 1 to 5 in about one random full event of eight. Release 3.0
removes the cause. Every layout run below used ``LAYOUT_THREADS=8``.

1 Cause and fix
===============

The sweep of release 2.3 walked the bins in eta order with both lanes on
one bin. Odd bins, empty bins and waits for the cluster loader left lane
cycles idle, so the sweep could last to cycle 196, and the neutral pass
had to grant clusters bin by bin while links were still arriving, one
cluster a bank and cycle, behind the bank's own updates and the other
bank's secondary reads. Whenever fewer candidates had reached the
formatter than the frame had slots, a slot stayed empty and a neutral was
lost. The schedule changes of releases 2.1 and 2.2, and the two plans of
the design review's sections 10 and 11, kept this structure and did not
close the loss.

Release 3.0 takes the tracks in order of arrival, two in every issue cycle
from cycle 70, so the link pass of any event ends by cycle 133. Each lane
picks its window of three bins from a register array that holds every
cluster of the event, and adds its links into its own accumulator bank,
addressed by event parity and cluster rank. The neutrals are then decided
from final sums in one pass of fixed timing, two clusters a cycle, with
the partial sums of the first read on port A and those of the second on
port B of both banks. The frame arithmetic of the interface specification
(section 6.7) then holds for every event within the limits. The plan was
reviewed before its RTL (design review, section 12, H1 to H6 and T1 to
T4).

2 Model and bench (runs cap14 and bn30)
=======================================

The reference model follows the new schedule cycle for cycle, and every
case was generated again from it. The capacity case holds the uniform
event of the fault (pattern 0, 2, 4, 6, 2, 4, 6, 0), a variant with the
even slots in another order (2, 6, 0, 4, 6, 0, 4, 2), the linked full
event of the ``fullevent`` run and 12 random full events, 6 with links and
6 without. On the release 2.3 RTL the case fails, and on release 3.0 it
passes:

.. code-block:: text

   2.3 (cap14):  promised: test capacity, 15 events, 1920 promised, 1834 found, 86 missing, 0 wrong pt, 0 extra
                 summary: test capacity, 2128 traffic cycles, 1627 output mismatches, 88 errors
   3.0 (cap14):  promised: test capacity, 15 events, 1920 promised, 1920 found, 0 missing, 0 wrong pt, 0 extra
                 summary: test capacity, 2128 traffic cycles, 0 output mismatches, 0 errors

The sign-off's function groups pass on the new RTL (run bn30): the bench
16 of 16 items, 99.37% of lines and 97.60% of branches, and 26 of 30 and
18 of 20 mutants. The reset simulation on the RTL and on the layout
netlist, the scan shift through all eight chains, the memory-test fault
bench on the routed netlist and both equivalence steps pass.

3 Synthesis and outline (run sy30)
==================================

Synthesis gives 135,307 cells and 22,323 registers (2.3: 123,107 and
18,949), 2,182,681 um2 of cells and 2,506,704 um2 with flip-flops at their
scan twins' size. With the 969,168 um2 of macros, the 2.3 outline would
start at 68.9%, so the outline was derived again at 58%: 3,023.04 x
2,018.52 um (6,102,067 um2, aspect 1.4977), under the locked 7,000,000
um2.

4 Layouts (runs pl60 to pl63)
=============================

The first layout (pl60) routed with no router violation, but three of the
project's checks and the sign-off's hold check failed:

.. code-block:: text

   sl60:   fail hold/func/fast_1p32V_m40C: -0.059744 ns (at least 0), g_lane[0].u_lane.g_carry[8].track_q[17]$_DFF_P_/Q
           to g_lane[0].u_lane.g_carry[9].track_q[17]$_DFF_P_/D; 24 of 45860 endpoints miss, by 0.4969 ns in all
   pl60:   FAIL spare_groups: ... 1.22 % of the other standard cells, outside 0.9 1.2
           FAIL spare_places: cells at most 41.8 um from their group's middle (limit 40.0)
           trunks: final: FAIL clock trunks: 63.54 um and 35 vias off Metal4/Metal5 in 12 groups

The hold miss came from the trunk stage, which routes some tree nets again
after the last repair: the gated tree of lane stage 9 reached its
registers 0.30 ns after that of stage 8 at the fast corner, and 24 direct
register-to-register paths of the track delay line missed. A hold stage
(``6_4_hold``) now follows the trunk stage and repairs hold on the
extracted wires with the tree held (pl61: 197 buffers, +0.032 ns in the
flow). The spare grid of 205 um, sized for the 2.3 die, gave 1.22% of the
other cells on the larger die, and grid points in the gaps between the
inner macros of the south band, which are kept free of cells, put two
groups 80 to 100 um from their points. The grid now has a pitch of 215 um
(pl62a) and drops points within 15 um of a placement blockage (pl63).

.. table:: Layouts of release 3.0

   =====  ===========================================  =========  =========  ===========  ====================
   Run    Change                                       Setup      Hold       Spares       Trunks off rule
   =====  ===========================================  =========  =========  ===========  ====================
   pl60   first layout, 205 um spare grid              +0.060     -0.060     1.22%, 41.8  63.54 um, 12 groups
   pl61   hold stage after the trunk stage             --         +0.032     as pl60      47.10 um, 9 groups
   pl62a  spare grid of 215 um                         --         --         pass, 42.9   not finished
   pl62b  pl62a and Metal4 strips beside the macros    --         --         --           1,207 um after route
   pl63   pl62a and points clear of the blockages      -0.064     +0.035     0.94%, 28.0  42.62 um, 5 groups
   pl64   pl63 with the neutral pass's partials        --         --         0.94%, 28.0  pass in round 11
          registered (RTL of 1d16149)
   pl65   pl64 with one net routed again               +0.133     +0.070     0.94%, 28.0  pass in round 11
   =====  ===========================================  =========  =========  ===========  ====================

Setup and hold of pl60 are the sign-off's (``--only slack,electrical``,
run sl60), those of pl61 the flow's after its hold stage, those of pl63
and pl65 the whole sign-offs' (runs r30 and r33); pl62a and pl62b were
stopped once their placement or first trunk round was read, and pl64's
whole sign-off (run r31) was stopped as section 7 gives. The
flow's own slack runs without the sign-off's clock reconvergence
credit, so it reads about 0.2 ns worse in setup than the sign-off.

5 Clock trunks (runs tr1 to tr6)
================================

The gated trees of the match lanes run north and south past the
accumulator island. After the route, about 1,000 um of their trunk wire
lies on Metal2 and Metal3, and the trunk stage's 12 rounds, each closing
the wire's own tracks and routing its nets again, end with 5 to 12 groups
of 1 to 18 um, most of them at the corners of the island's east edge,
where the double-spaced Metal4 wire meets the macros and the busy east
half. Most groups are dips from Metal4 to Metal2 or Metal3 and back, with
no pin (pl61):

.. code-block:: text

   off rule: clknet_2_2__f__001234_: no pin, 2 vias onto Metal4/Metal5, longer than the bound; Metal2 8.82, Metal3 0.48 um;
             pins {}; (2715.36 965.58)-(2715.84 974.40)

Six changes of the stage were tried on the routed database of pl60, as
listed in the table below. None closed the report, and the committed stage
is the one of release 2.3. The layout of section 6 (pl64) placed the
trees anew: its route left 131 um off rule in 38 groups, and the stage
passed in its eleventh round of 12.

.. table:: Trunk stage trials

   =====  ==================================================================  ==========================================
   Run    Change                                                              Result
   =====  ==================================================================  ==========================================
   tr1    Metal2 closed as well as Metal3, 20 rounds                          30 to 95 um from round 7 on, no pass
   tr2    tr1, Metal3 closures grown by 1 um and kept through the last route  60 to 125 um from round 5 on, no pass
   tr3    tr1, every clock net not routed again held                          equal to tr1: the router ignores the hold
   tr4    tr1 without the incremental global route                            356 to 493 um
   tr5    rounds with Metal4 as the lowest routing layer                      pass in round 3, but 49,877 violations of
                                                                              other nets, and 287 um after the last route
   tr6    Metal4 strips of 3 um beside every macro edge (pl62b)               1,207 um after the route, against 1,012
   =====  ==================================================================  ==========================================

6 Setup of the neutral pass (runs r30 and pl64)
===============================================

The whole sign-off of pl63 (run r30) failed two checks. The structure
check found the track items' bits 55:52 unread: the format holds them at
0, and the track store keeps the bin in their place, so they are listed
under ``[[allow]]`` with that reason. The slack check found one setup
miss:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.063875 ns (at least 0), g_bank[0].u_acc_bank.neu_select_forward[0]$_DFF_P_/Q
        to u_neutral.a_delay[17]$_DFF_P_/D; 1 of 46067 endpoints miss, by 0.06388 ns in all

The path ran from the bank's forward select through its forward
multiplexer, across the die, and through the 25-bit add of both banks'
partials. The flow's ECO stage had left it at -0.079 ns in its own
extraction, and the trunk stage's routes took a further 0.18 ns from it.
Sizing and buffering after the trunk stage gained 0.055 ns only, and its
route left a wiring loop. The neutral pass now registers both banks'
partials before it adds them, inside the same three-cycle wait for the
port-B read, so every cycle of the schedule stays (commit 1d16149, 46
registers more). The netlist fits the 3.0 outline. Its layout (pl64)
closes the flow's own setup at +0.048 ns and hold at +0.051 ns, and the
trunk report passes.

7 A net split by the extraction (runs r31, ci39 and pl65)
=========================================================

The test command on a clean clone of pl64's commit (run ci39) failed the
sign-off's parasitics check on one net, and the whole sign-off of pl64
(run r31) was stopped, since its ``rtl`` check had also lost its
synthesis to the memory that the clone's layout took beside it:

.. code-block:: text

   fail slow_1p08V_125C: 1 of 161244 loaded nets have no or partial parasitics (unrouted or open?): _080719_

The router and its wiring check find the net whole. Its Metal2 run from
a T-junction up to the via of pin A1 is dropped by the sign-off's
extraction, which leaves A1 apart from the other four pins in the
parasitics; an extraction of pl64's DEF with the sign-off's rules and via
resistances shows the same split. The hold stage now routes the net again
with a Metal2 box over that run and removes the box, which gives the
route a jog (pl65). The same extraction of pl65's DEF joins every pin of
every net. The stage stops if the net's wire no longer covers the box, so
that the entry cannot outlive the layout it was made for. The test
command on a clean clone of 489664b with an empty home folder (run ci40)
then passed in 2,465 s, with a DEF equal to pl65's and no project check
listed as failing.

8 Whole sign-off of pl65 (runs r32, r33 and r33r)
=================================================

The whole sign-off of pl65 passes every check of the layout, timing,
power, drop, DRC, LVS, equivalence, mutants and coverage, and leaves the
goal ``cell_area_um2`` open. Its ``rtl`` check, which reads the RTL with
synthesis and compares it with the final netlist, ended in an error in
both runs:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 466 s
           error run: read_slang: yosys exited with -9: no output; ...

The kernel log shows each of these reads killed for memory at 15 to 16 GB
of its own, beside the run's other groups. Run r32 overlapped the end of
ci40, and r33 ran alone with six groups at a time. The same check passed
within the whole run of release 2.3 (r29) and of pl63 (r30, 1,966 s).
Run r33r is the check alone, with one group at a time, and it passes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1404 s
           note: not a full proof: 1472 of 71240 compare points rest on 20000 random cycles

The whole run's error stands in ``signoff/pending`` as a fault of the
command's memory use (``tool:``), with the project's own equivalence
steps beside it.

.. table:: Sign-off of pl65

   ===================================  ==========================================
   Figure                               r33
   ===================================  ==========================================
   setup slack, slow corner             +0.133 ns
   hold slack, fast corner              +0.070 ns, both modes
   shift setup slack                    +17.084 ns
   power on the workload                75.734 mW
   static drop                          0.100% (VSS), 0.075% (VDD)
   clock-pin slew, typical corner       101.8 ps (at most 150)
   DRC, LVS                             0 markers, 12 of 12
   coverage, lines and branches         99.38%, 97.60% (ci40)
   mutants                              28 of 30, 18 of 20
   ===================================  ==========================================

9 Not run, and open
===================

* The cell-area goal stays open at 2,758,412 um2 (listed).
* The pin comparison with release 1.3 no longer applies, since the
  outline changed, and is not run by CI or ``make signoff``.
* The kit's extra DRC rules and a timed gate-level fault run were not
  run.
