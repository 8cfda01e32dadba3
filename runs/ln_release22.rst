.. ===========================================================================
.. ln_release22.rst : release 2.2 neutral schedule, lead and formatter queues
.. ===========================================================================

==========================================================
Release 2.2: neutral schedule, lead and formatter queues
==========================================================

Release 2.2 mends the loss of neutral candidates in full events that
release 2.1 left: a full event of 8 tracks and 8 clusters a bin with each
track linked to the cluster in its slot lost 10 neutrals, and random full
events lost about 10 an event without links and 30 with links. Layout
runs pl44 to pl47, pl49 and pl51 to pl54 used ``LAYOUT_THREADS=7``; every
other layout run used 8.

1 Cause
=======

In the linked full event, lane 0 links to the clusters of even slots
(bank 0) and lane 1 to the odd ones (bank 1), so each bank applied one
link entry in every arrival cycle from 96 to 159. A bank granted a neutral
only in a cycle in which it applied none, so the first grants came at
160, and each bank had the 59 cycles to 218 for its 64 clusters. Every one
of those entries was the first update of its cluster, whose stored sum is
not used. In random full events most losses came from the frame's first
slots: the first charged candidate reached the formatter in cycle 96 for
the frame's first slot with no lead, so every lane cycle left idle before
the first neutral could arrive (an odd bin, an empty bin's issue cycle, a
wait for the loader) left a slot that nothing filled later.

2 Fix
=====

The fix came in three steps, each read by the design review before its
RTL (section 9 of the review):

* A bank grants beside an update that reads nothing from its macro
  (first update of an address in the event, or forwarded from distance 1
  to 3), when no entry of the neutral's bin is queued. The read decision
  is taken a cycle ahead and registered (N7).
* Charged candidates leave the lanes straight for the formatter, 13
  cycles after issue, five cycles ahead of the frame, into a charged queue
  of 10. Links keep one register (A = 14). The neutral grants take a free
  entry of a neutral queue in the formatter, so the banks grant ahead of
  the slots; charged candidates leave first.
* A cut-back form with the charged queue alone and a predicted count of
  free slots lost 10 neutrals in every full event at the full rate (N13)
  and was dropped.

3 Bench and model (runs tb22 and cap6)
======================================

The testbench now checks, with ``+promised=1``, every neutral that the
requirements promise (verification plan, section 4.5). On the release
2.1 RTL (a copy of 28b3205):

.. code-block:: text

   fullevent:  promised: test fullevent, 7 events, 896 promised, 873 found, 23 missing, 0 wrong pt, 0 extra
   capacity:   promised: test capacity, 13 events, 1664 promised, 1423 found, 241 missing, 0 wrong pt, 0 extra

On the release 2.2 RTL the sign-off bench passes 16 of 16 items, with
fullevent at 896 of 896, and the capacity bench finds 1,662 of 1,664
(two neutrals of event 8 left in the neutral queue at the frame's end, as
the model predicts). The reference model gives the losses per event in
the table below (run cap6 for release 2.2; run cap1 for release 2.1).

.. table:: Neutrals lost an event, releases 2.1 and 2.2 (runs cap1 and cap6)

   ======================================  ======  ====================  ====================
   Events                                  Count   2.1: mean, most       2.2: mean, most
   ======================================  ======  ====================  ====================
   uniform 8 and 8 a bin, unlinked         21      0.0, 0                0.0, 0
   uniform, linked in bin order            1       11, 11                0, 0
   uniform, every link on bank 0           1       47, 47                17, 17
   random full, unlinked                   100     9.9, 19               0.20, 4
   random full, linked                     100     30.1, 42              0.26, 6
   ======================================  ======  ====================  ====================

The queues trade most of the losses at the frame's start for two kinds
that are new or larger: events whose bins alternate between 9 and 7 or 11
and 5 clusters lose 3 to 4 neutrals where one bank's walk outlasts the
other's (bank imbalance), and a neutral still in the neutral queue at the
end of its frame is dropped. With a neutral queue of 32 entries (run cap3)
random full events lost 0.20 and 0.23 an event, the groups with
alternating cluster counts nothing, and the uniform event with every link
on bank 0 13; the layout took 24 entries (section 5). No link
is lost, and every sum stays exact.

Run cap7 repeats cap6 on the same RTL and model (equal figures) and adds
for every event the candidates that no neutral pass can place under the
sweep, whatever its grant rate, order and queue sizes (verification plan,
section 6.3). Of the neutrals lost in the random full events, 18 of 20
without links and 22 of 26 with links lie within that bound; the bank
imbalance and links groups have a bound of 0. Over 1,000 further random
full events the bound is 0.18 candidates an event (81 events above 0, at
most 6), and a search over full events found 28. Moving the sweep's first
load and issue 4 cycles earlier left 8 in the same search, and 8 cycles
earlier none. A stronger search made later, which also starts from slow
sweeps, found 36, 28 and 19 for the same three sweeps (run cap13, record
*Full-event change: trial on the model*).

4 Synthesis (runs sy22 to sy27)
===============================

.. table:: Synthesis of the forms of release 2.2

   ======  ==========================================================  =========  ==========
   Run     Form                                                        Cells      Registers
   ======  ==========================================================  =========  ==========
   sy21    release 2.1                                                 112,031    17,487
   sy22    grant beside an update, read decision not registered        114,003    17,531
   sy23    both queues, neutral queue of 32, one register bank         127,581    19,373
   sy24    both queues, 32 entries in two alternating banks            122,723    19,373
   sy25    charged queue alone, free slots predicted                   117,358    17,727
   sy26    no queue, grant beside an update, registered decision       115,181    17,541
   sy28    both queues, 24 entries, 47 and 48 bits                     120,721    18,885
   sy29    both queues, 16 entries, 47 and 48 bits                     120,185    18,507
   sy27    release 2.2: sy28 with the bins registered                  123,043    18,949
   sy30    sy27 with the queue occupancy decoded in registers          123,019    18,955
   ======  ==========================================================  =========  ==========

5 Layouts (runs pl41 to pl55)
=============================

The layouts are listed in the table below with the global route's worst
and total setup slack after the route stage's repairs, as the route gate
reads them. Runs pl44 to pl47, pl49, pl51 to pl54 and pl56 were made in copies of
the repository.

.. table:: Layouts of release 2.2

   ======  ==========  ==================  ==================  ====================================================
   Run     Netlist     GR after repair     Final               Change
   ======  ==========  ==================  ==================  ====================================================
   pl41    sy22        -1.001, -40.2       -1.092              flag lookup on the grant path: bank 1's read clock
                                                               gate (N7)
   pl42    sy23        overflow            stopped             67% placed; bank 0's channel gap
   pl43    sy24        overflow            stopped             66% placed; the same gap
   pl44    sy28        -3.500, -90.8       stopped (gate)      65% placed; bank 0's SRAM write data
   pl45    sy29        -5.322, -359.2      stopped (gate)      64% placed; the same
   pl46    sy28        -5.367, -3,078      stopped (gate)      pl44 with the binner's item registers held in bank
                                                               0's queue band
   pl47    sy29        -3.106, -126.5      stopped (gate)      pl45 likewise; bank 2's queue and APB read data
   pl48    sy25        overflow            stopped             63% placed, item registers in the band
   pl49    sy25        -7.403, -375.3      stopped (gate)      without the band
   pl50    sy26        overflow            stopped             62% placed; bank 1's queue in bank 0's channel
   pl51    sy26        -10.082, -725.8     stopped (gate)      item registers in the band
   pl52    sy26        -0.287, -4.4        -0.011              bank 0's channel fenced for its wrappers
   pl53    sy26        -0.293, -3.0        stopped             channels of banks 0, 1 and 2 fenced
   pl54    sy28        -1.372, -13.0       -0.310              both queues with bank 0's fence; bank 0's read clock
                                                               gate, through the bins of the queued entries
   pl55    sy27        -0.366, -0.8        -0.032, then sign-  release 2.2: pl54 with the bins registered;
                                           off                 committed flow
   pl56    sy30        -0.081, -0.1        -0.357, hold        formatter's output registers, a lane register's
                                           -0.067              hold; taken back
   ======  ==========  ==================  ==================  ====================================================

In pl41 the grant waited on the touched-flag lookup of the update's
address, which lay between the arrival register and the bank's read clock
gate (-1.092 ns). Registering the read decision a cycle ahead took it off
that path. With both queues, the first placements (pl42 to pl47) reached
64 to 67% utilization, against 61% in release 2.1, and bank 0's channel
filled with other units' cells:

.. code-block:: text

   cells in bank 0's channel (pl50): 569 inv, 515 buf, 332 a22oi, 331 o21ai, 222 dlygate4sd3,
     121 registers of u_clu_binner.g_queue[1], 112 + 112 of the two wrappers
   Routing has little room in the area from (0.0, 1584.0) to (784.8, 1778.4) um: 738 nets must
     cross its edge, and at these settings the router counts 745 tracks across it.

Holding the binner's item registers in bank 0's queue band moved the
crowding rather than ending it (pl46, pl47, pl51). A fence that keeps the
channel for its wrappers, as bank 3's has been since release 2.0, ended it
(pl52, pl54). In pl54 the worst end was bank 0's read clock gate, reached
from a queue entry's parity bit through the test for queued entries of a
bin (-0.310 ns); that test is now registered from the queue's next state.
In pl55 the trunk report failed after the trunk stage's six rounds (13.36
um off rule in 3 groups at the formatter's clock buffers); with up to 12
rounds it passed at the eighth (pl57, DEF b481a1b6). Run pl56 decoded the
formatter queues' occupancy in registers of their own to shorten the
select of its output registers, and ended worse on another placement, so
the change was taken back.

6 Sign-off (runs r26, r27 and mp57)
===================================

Run r26 was the whole sign-off with ``--record`` on pl55 (SIGNOFF OPEN,
29 checks passed, setup +0.131 ns, hold +0.047 ns). The whole sign-off
with ``--record`` on the build of pl57 (run r27) ended in SIGNOFF OPEN,
29 checks passed and only the goal ``cell_area_um2`` open; its lines are
in ``r27_signoff.txt``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 248 s
   PASS  slack        42 of 42 items passed, 382 s
   PASS  drc          3 of 3 items passed, 1800 s
   PASS  lvs          12 of 12 items passed, 1387 s
   PASS  mutants      2 of 2 items passed, 1836 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail cell_area_um2: 2.437e+06 (at most 2.1e+06)
   figures: setup_slack_ns=0.13149 hold_slack_ns=0.047003 power_mw=65.692 timed_endpoints=84246

Coverage stands at 99.59% of lines and 97.97% of branches, and 28 of 30
and 18 of 20 mutants are caught. The memory test configuration (``make
mbist-power``, run mp57) measured 91.505 mW with a static drop of 0.137%
on VSS. The project's checks
on pl57 pass (floorplan, padding with 0 of 40,870 cells without their
padding, the reset simulations of the RTL and of the routed netlist, scan
shift, both rule reports with 1,040 trunk nets and no wire on the 69
reserved groups, the pin comparison, and the fault bench on the routed
netlist, run lfb3), except the capacity bench (1,662 of 1,664), which is
listed.

7 Equivalence
=============

The project's equivalence step gives no answer on the netlists of
release 2.2: it ends with exit status 2 and no verdict after 154 s on the
synthesized netlist and 228 s on the routed one, with 874 registers
matched to no partner (the tool notes, section 4, quote its last line).

The same job proves release 2.1's netlist (a worktree of 28b3205) and the
netlists of the change's first forms without the formatter queues (sy22
and sy26) equal to their RTL in about two minutes, so the cause lies in
the queues. The likely one, not confirmed, is their pointers, whose
ranges (0 to 9 and 0 to 23) are not powers of two, so that the reference
reads undefined entries in states that no reset reaches. With the resets
named the job had not answered after 25 minutes. The sign-off's own check
proves both netlists equal to the RTL (run r27).

The reference writer's findings name those reads: the arbiter's secondary
flags of a bin (12 entries, 4-bit index) and the formatter's two queue
banks (5 and 12 rows) can be read past their end, where the RTL simulates
x. With the job set to let such an x of the reference take any value
(tool notes, section 4), it proves the synthesized netlist of release 2.2 equal to the RTL in
27 s (run eq1, on the synthesis of run sy27). Against the RTL the routed
netlist still gave no answer, also with the resets named (budget of
1,500 s used up, run eq2), so the layout step now proves the routed
netlist equal to the synthesized one, with scan enable and test mode held
at 0 and registers free, in 3 s (run eq3, 61,583 compare points). Both
jobs are one-way, so together they prove the routed netlist equal to the
RTL. On a netlist whose first ``sg13g2_nand2_1`` was made a NOR gate, the
job against the RTL ended with exit status 2 and the job against the
synthesized netlist with exit status 1, so each step fails there (``make
bad-equiv`` and ``make bad-equiv-layout``).

8 Not run, and open
===================

The cell-area goal is open at 2,437,046 um2 and the capacity bench
misses 2 promised neutrals; both stand in ``signoff/pending``. The requirement
that every event of up to 128 tracks and 128 clusters keeps every neutral
is not met. ``--release``, the kit's extra DRC rules and a timed
gate-level fault run were not run. The CI trial on a clean clone (run
ci28) is given in the table of runs. Runs ci29 (clean clone of e52603b,
2,498 s) and ci30 (clean clone of fedd6d8, 2,195 s, with both equivalence
steps proved) passed with an empty home folder and a cleared environment,
each with a DEF equal to pl57's (b481a1b6); the capacity bench was the one
listed failure in ci30.
