.. ===========================================================================
.. hd_hold_padding.rst : hold padding, early SRAM clock, repair ledger
.. ===========================================================================

==================================================
Hold padding, the early SRAM clock and the ledger
==================================================

The route stage of ``pfl_linker`` repairs hold twice on the sign-off's
parasitics, after the repairs on the flow's own extraction. Each round
aims at a hold margin of 0.02 ns at every end, and 0.10 ns of hold
uncertainty at the 16 SRAM clock pins in place of the clocks' 0.05 ns.
In release 1.1 (run r12) the first round added 1,916 cells while the
repair ledger listed one end short of hold (weakness W11 of the design
review). The runs below take that padding out (hd1), try the 0.60 ns
SRAM clock lead of run in7 with and without a fix for its setup miss
(hd2, hd3) and a lead of 0.45 ns (hd4), and mend the repair ledger at a
port without a net.

1 Hold rounds of the route stage
================================

1.1 What the first round works on
---------------------------------

The first round runs in the functional mode, on the slow and fast
corners with the sign-off's capacitance scaling. The ledger of r12 shows
one end under 0 ns before it and the whole round as added cells:

.. code-block:: text

   route_round1_hold  hold_endpoints  1
   route_round1_hold  hold            pwdata_q[16]$_DFF_P_/D  -0.002143
   route_round1_hold  summary         1916  0  117
   route_round2_hold  hold_endpoints  0
   route_round2_hold  summary         201  0  2

The route log of r12 counts 56 ends under the margin at the start of the
round. The round reached +0.029 ns worst hold with all 1,916 cells in
place, and the second round added 201 more with no end short:

.. code-block:: text

   ledger: route_round1_hold: 1 endpoints violate hold
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.002 |  -0.002 | pwdata_q\[16\]$_DFF_P_/D
   final |     218 |    1916 |            0 |    +0.5% |   0.029 |   0.000 | clu_data_q\[112\]$_DFF_P_/D
   ledger: route_round1_hold: 1916 added, 0 removed, 117 resized

To see where the cells go, the route stage of r12 was replayed from its
saved detailed route (``6_2_detail``) up to the first hold round, in a
script outside the flow with four threads (run hd0). The round was then
run on that state several times, each undone before the next, and every
new buffer was traced to the ends it drives. The replay found 53 ends
under the margin, one of them under 0 ns, and added 1,927 cells where
r12 added 1,916. The slow corner held no end under 0.10 ns, so only the
fast corner's ends are listed. The shift mode's fast scene has the same
ends and three scan inputs and two reset pins more, 58 in all, which is
the round's own count in hd0 (56 in r12).

The ends and the buffers on their paths are given in the table below,
by the end's hold slack before the round. A buffer that drives several
ends is counted at the one with least slack.

.. table:: First hold round of hd0, ends and buffers by hold slack before the round

   ======================  ===========  ===================  ===================
   Hold slack before       Ends (fast   Buffers, round as    Buffers, margin
   the round (ns)          corner)      in r12               only
   ======================  ===========  ===================  ===================
   under 0                 1            2                    1
   0 to 0.02               52           54                   48
   0.02 to 0.05            279          536                  3
   0.05 to 0.10            1,064        1,155                0
   0.10 or more            not listed   171                  1
   no timed end            --           9                    0
   total                   --           1,927                53
   ======================  ===========  ===================  ===================

So 1,862 of the 1,927 cells pad ends that already meet the margin, most
of them by 0.05 ns or more. By the kind of pin at the end, 1,715 go to
data pins, 104 to scan inputs and 98 to SRAM inputs. Without the extra
0.05 ns of uncertainty at the SRAM clock pins the same round added 1,855
cells, so the SRAM margin accounts for 72. In hd0 the worst end reached
+0.027 ns after 361 of the 1,927 cells, and the rest went in after that.
The router's log states that it pads ends that meet hold narrowly, for
coupling and variation, up to about 0.6% of the cell area, and the
round's 1,927 cells are 0.5% of it.
The second round of r12 added its 201 cells the same way, with no end
under the margin.

1.2 Fix
-------

Both rounds now call ``repair_hold_to_margin 0.02``, a hook of the
router that repairs only the ends under the margin. In hd0 the first
round then added 53 cells and ended at +0.0205 ns worst hold at the fast
corner, with setup unchanged. A margin just below 0 ns also ends the
padding, but it lets hold fail by that much and was not taken. Aiming
the repaired ends exactly at the margin instead of beyond it changed
nothing in hd0.

1.3 Run hd1
-----------

Run hd1 is ``make layout`` on the fix. Its placement and tree-stage
databases came out identical to those of r12, so the route stage and
those after it are the only difference. A second build of the same
commit gave the same final report and ledgers. The first round added 51
cells and the second none:

.. code-block:: text

   ledger: route_round1_hold: 1 endpoints violate hold
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |  -0.002 |  -0.002 | pwdata_q\[16\]$_DFF_P_/D
   final |       8 |      51 |            0 |    +0.0% |   0.020 |   0.000 | paddr_q\[0\]$_DFF_P_/D
   ledger: route_round1_hold: 51 added, 0 removed, 8 resized
   ledger: route_round2_hold: 0 added, 0 removed, 0 resized

The two layouts are compared in the table below. Cells and areas are
from ``make report-cells``, the flow's figures from ``pfl_linker.rpt``,
and the sign-off's from ``signoff run --only slack,electrical`` for hd1
and the whole sign-off for r12.

.. table:: Runs r12 and hd1

   ======================================  =====================  =====================
   Figure                                  r12                    hd1
   ======================================  =====================  =====================
   Tree stage hold round, cells added      1,988                  1,988
   Route round 1 hold, cells added         1,916                  51
   Route round 2 hold, cells added         201                    0
   Route round 2 setup, cells added        1,285                  1,028
   Hold buffers (cells, um2)               4,257 / 45,371         2,191 / 29,716
   Repair buffers (cells, um2)             15,730 / 127,458       15,473 / 124,535
   Clock tree (cells, um2)                 3,180 / 59,570         3,180 / 59,601
   Standard cells (cells, um2)             130,171 / 2,161,045    127,848 / 2,141,734
   Flow setup, hold (ns)                   -0.002, +0.053         +0.029, +0.020
   Sign-off setup, hold (ns)               +0.130, +0.080         +0.170, +0.045
   ======================================  =====================  =====================

The standard cells are 19,311 um2 smaller. The hold buffers at data pins
fell from 2,042 to 217, and those at SRAM inputs from 2,066 to 1,958. The
second round's setup repair added 257 fewer cells. Worst hold is now the margin
itself in the flow's report and +0.045 ns at the sign-off's fast corner,
which is 0.035 ns less than r12 but above release 1.0's +0.036 ns. Both
checks passed.

2 Early SRAM clock
==================

2.1 The setup miss of run in7
-----------------------------

Run in7 (commit 916bcd6, before the flow extracted with the LEF's
resistances) set each SRAM clock 0.60 ns ahead of its read captures'
mean and missed setup by 0.339 ns. Its final report gives the worst setup
pair of the clock as a launch at a binner register at 2.823 ns and a
capture at the input clock gate of ``u_cluster_store.g_parity[0].g_bank[3]``
at 1.080 ns. That pair is the skew report's largest, not a path: the end
that missed is the input clock gate of ``g_parity[1].g_bank[0]``, and the
gate of ``g_parity[0].g_bank[3]`` met setup by 0.253 ns in in7.

The tree stage of in7 was replayed from its placement in a script
outside the flow, up to the SRAM lead step and past it (run hdt1). The
input clock gates of the cluster store before and after the step are
listed in the table below, with the mean clock of their 70 registers at
the end of in7's tree stage, all at the slow corner on estimated wires,
and the gate's clock in each final report (mid of early and late).

.. table:: Input clock gates of the cluster store, runs hdt1, r12 and in7

   ====================  ========================  ======  ======  =========  ======  ======
   Gate                  Tree net (driver)         Before  After   Registers  Final   Final
                                                   step    step    (mean)     r12     in7
   ====================  ========================  ======  ======  =========  ======  ======
   g_parity[0].g_bank0   clknet_leaf_7 (buf_16)    1.308   1.308   1.976      1.552   1.464
   g_parity[0].g_bank1   clknet_leaf_49 (buf_16)   1.237   1.239   1.980      1.346   1.308
   g_parity[0].g_bank2   clknet_leaf_15 (buf_16)   1.339   1.339   1.990      1.514   1.405
   g_parity[0].g_bank3   clknet_leaf_18 (buf_2)    1.124   1.124   2.001      1.199   1.148
   g_parity[1].g_bank0   clknet_leaf_10 (buf_16)   1.325   1.325   1.975      1.549   1.440
   g_parity[1].g_bank1   clknet_leaf_49 (buf_16)   1.236   1.238   1.979      1.346   1.307
   g_parity[1].g_bank2   clknet_leaf_16 (buf_16)   1.330   1.330   1.979      1.511   1.377
   g_parity[1].g_bank3   clknet_leaf_17 (buf_16)   1.161   1.166   2.001      1.292   1.233
   ====================  ========================  ======  ======  =========  ======  ======

The tree builder itself put the gate of ``g_parity[0].g_bank[3]`` early.
It hangs alone on ``clknet_leaf_18_clk``, a ``sg13g2_buf_2`` below
``clknet_leaf_5_clk``, in r12 as in in7. No SRAM pin shares a net with
any of these gates. The builder gives each SRAM, or pair of SRAMs, a
leaf of its own, at 1.92 to 2.02 ns, level with the registers. The lead step moved
no gate by more than 5 ps on estimated wires.

The path that missed is compared with the same path of r12 in the table
below, each from its own final report. It starts at the binner's item
registers, which are clocked through the gate ``u_clu_binner.u_item_gate``
on ``clknet_leaf_7_clk``.

.. table:: Setup at the input gate of g_parity[1].g_bank[0], runs r12 and in7

   =============================================  ========  ========
   Figure                                         r12       in7
   =============================================  ========  ========
   Clock at the item gate's output (ns)           2.061     2.262
   Clock at the launching register (ns)           2.615     2.812
   Data path to the gate's enable (ns)            4.810     4.793
   Enable net load (pF) and slew (ns)             0.200,    0.242,
                                                  0.977     1.170
   Clock at the input gate, less the period (ns)  1.458     1.356
   Gate setup time (ns)                           0.420     0.474
   Slack (ns)                                     -0.002    -0.339
   Wire of ``clknet_leaf_7_clk`` (um)             1,721     3,857
   Load of ``clknet_leaf_7_clk`` (pF)             0.273     0.525
   =============================================  ========  ========

More than half of the loss, 0.197 ns, lies on the launch side. The five
loads of ``clknet_leaf_7_clk`` stand where they stood in r12, but the net
was routed 2.1 mm longer, from the first detailed route of in7 on. The
capture clock came 0.10 ns earlier in in7. Every input gate of the
cluster store reads 0.04 to 0.11 ns earlier in the final report of in7
than in that of r12, which extracted with other resistances, so this part
is not laid to the lead. The end is the worst of r12 too, at -0.002 ns in
the flow, and has no margin for either change.

The net ``clknet_leaf_7_clk`` is a trunk, held to Metal4 and Metal5 at
twice their spacing. Its driver stands in the north band's channel, at
(356.6, 1680.3) um between the macro rows at y = 1,532 to 1,596 um and
1,776 to 1,841 um, and the item gate and ``clkbuf_leaf_23_clk`` stand
south of the lower row. The channel is closed by the die edge to the
west, so the trunk must leave it through a gap between macro columns.
Its global route in r12 stays within x = 202 to 814 um, through the gap
at x = 795 to 875 um. In in7, as in the replay of in7 on the present flow
(run hd3 below), it runs north and east as far as x = 1,670 um, through
the second gap. The lead step of in7 had fed the clock buffers of both
``g_bank[0]`` SRAMs from ``clknet_leaf_8_clk`` and stood them at its
driver (406.6, 1695.4 um), in the same channel, 50 um from the driver of
``clknet_leaf_7_clk``, with their wires crossing the channel to the pins
at y = 1,596 and 1,777 um. In r12 these buffers stood at (312, 1731) and
(326, 1315) um. No global-route congestion was reported near either spot,
so what closed the first gap to the trunk is not shown.

2.2 Fix tried
-------------

Six of the 14 SRAM buffers of in7 were fed from nets that also drive
clock gates (``clknet_leaf_8_clk``, ``clknet_leaf_49_clk`` and
``clknet_leaf_17_clk``). The fix tried in run hd2 counted such a net
0.15 ns further from its aim, in the step's first choice and in its six
trials, so that a buffer is fed from a gate's net only where no other
net within reach comes that close. The replay of the tree stage with it
(run hdt2) fed both ``g_bank[0]`` buffers from ``clknet_4_0__f_clk``,
whose driver stands south of the lower row (632.2, 1419.3 um), the
``g_bank[1]`` buffers from ``clknet_6_9__f_clk``, and only the buffer of
``g_parity[0].g_bank[3]`` from a gate's net. Note that in r12 13 of the
14 buffers hung on gates' nets, at leaf nets near their macros, with no
such miss, so the rule does not follow from the trace alone. It also
sends the ``g_bank[0]`` wires round the lower row into the channel,
where their pins face.

2.3 Runs hd2 and hd3
--------------------

Run hd2 is the lead of 0.60 ns with the fix, on top of hd1. Its global
route read -3.407 ns worst and -502.5 ns total after repair, past the
route gate of -500 ns, and the stage stopped there. Run hd3 is the same
lead without the fix, which repeats the tree of in7 on the present flow.
Its tree stage and global route equal those of in7 to the last figure,
its ``clknet_leaf_7_clk`` was again routed to 3,857 um, and the input gate
of ``g_parity[1].g_bank[0]`` missed setup by 0.706 ns in the flow. The
sign-off read -0.504 ns, with 179 ends short by 19.75 ns in all, the
worst from an item register of the binner to an input register of
``g_parity[0].g_bank[3]``, and hold +0.052 ns.

The runs are compared in the table below, with r12 and in7. Cells and
areas are from ``make report-cells``. Sign-off figures are from
``signoff run --only slack,electrical``, for r12 from its whole
sign-off.

.. table:: Runs with the SRAM clock lead of 0.60 ns, against r12 and hd1

   ============================  ===========  ===========  ===========  ===========  ===========
   Figure                        r12          hd1          in7          hd2          hd3
   ============================  ===========  ===========  ===========  ===========  ===========
   SRAM clock lead (ns)          0.30         0.30         0.60         0.60, fix    0.60
   Route hold rounds             padded       margin       padded       margin       margin
   GR WNS after repair (ns)      -4.201       -4.201       -2.338       -3.407       -2.338
   GR TNS after repair (ns)      -239.2       -239.2       -280.4       -502.5       -280.4
   Tree stage hold, cells added  1,988        1,988        1,258        1,335        1,258
   Hold buffers (cells)          4,257        2,191        2,525        --           3,271
   Hold buffers (um2)            45,371       29,716       27,994       --           35,894
   Hold buffers at SRAM inputs   2,066        1,958        1,439        --           1,282
   Repair buffers (cells)        15,730       15,473       14,623       --           14,631
   Repair buffers (um2)          127,458      124,535      112,605      --           112,872
   Clock tree (um2)              59,570       59,601       59,601       --           59,601
   Standard cells (um2)          2,161,045    2,141,734    2,126,555    --           2,134,783
   Flow setup, hold (ns)         -0.002,      +0.029,      -0.339,      stopped at   -0.706,
                                 +0.053       +0.020       +0.042       the route    -0.016
                                                                        gate
   Sign-off setup, hold (ns)     +0.130,      +0.170,      --           --           -0.504,
                                 +0.080       +0.045                                 +0.052
   Sign-off slack, electrical    pass, pass   pass, pass   --           --           fail, pass
   ============================  ===========  ===========  ===========  ===========  ===========

In hd3 the repair on the flow's extraction after detailed routing added
1,983 cells, most of them hold buffers at data pins (1,848 in all), since
the setup it could not close left it sizing paths that then needed hold.
The lead of 0.60 ns saves 676 hold buffers at SRAM inputs against hd1.
The flow's final hold of -0.016 ns in hd3 lies at ``clu_data_q[113]``,
while the ECO stage read no end of ``clk`` under +0.047 ns, so the trunk
stage's reroute took it below 0 ns. The lead of 0.60 ns stays out of the
flow, and so does the fix tried.

2.4 Run hd4
-----------

Run hd4 is hd1 with a lead of 0.45 ns, as a step between the two. Its
tree stage added 1,677 hold cells, and its global route read -2.250 ns
worst and -139.4 ns total after repair, the best of these runs. The
buffer of ``g_parity[0].g_bank[0]`` was fed from ``clknet_leaf_7_clk``
itself. The flow's final report read -0.106 ns setup (-0.536 ns total)
at the input gate of ``g_parity[1].g_bank[1]`` and +0.023 ns hold. The
sign-off passed slack and electrical, with setup +0.073 ns and hold
+0.048 ns. The cells are given in the table below against hd1.

.. table:: Runs hd1 and hd4

   ======================================  =====================  =====================
   Figure                                  hd1 (lead 0.30 ns)     hd4 (lead 0.45 ns)
   ======================================  =====================  =====================
   Tree stage hold round, cells added      1,988                  1,677
   Repair on extracted wires, added        145                    1,665
   Hold buffers (cells, um2)               2,191 / 29,716         3,351 / 36,134
   Hold buffers at SRAM inputs             1,958                  1,679
   Repair buffers (cells, um2)             15,473 / 124,535       14,297 / 110,617
   Clock tree (um2)                        59,601                 59,478
   Standard cells (cells, um2)             127,848 / 2,141,734    127,807 / 2,132,464
   Flow setup, hold (ns)                   +0.029, +0.020         -0.106, +0.023
   Sign-off setup, hold (ns)               +0.170, +0.045         +0.073, +0.048
   ======================================  =====================  =====================

The layout is 9,270 um2 smaller than hd1, but the flow misses setup and
the sign-off's setup slack falls 0.057 ns below release 1.1's +0.130 ns,
at another input gate of the cluster store. The repair on extracted
wires added 1,520 cells more than in hd1, most of them hold buffers at
data pins (1,559 against 217). The lead of 0.45 ns was therefore not
taken into the flow either.

3 Repair ledger at a port
=========================

The ledger looks up each pin that the timer lists over a limit and books
it on the pin's net. The timer finds a top-level port's own pin by the
port's name but gives it no net, and the ledger then stopped (run in6,
on ``scan_en``). It now takes the port's net where the pin has none.

The check was run on the unplaced netlist of r12 (``3_pdn``), where
``scan_en`` still drives every scan flop. The old script stopped and the
new one listed the port, as shown below:

.. code-block:: text

   old: Error: ledger_port.tcl, 7 ledger: test_design: no net for violating pin scan_en
   new: ledger: test_design: 28 nets over slew, capacitance or fanout limits
   new: test_design  slew  scan_en  scan_en  16956  2.51  256.18  -253.67  16957

Placement reruns with any change to the ledger, and in hd1 it came out
identical to that of r12.

4 What remains
==============

The fix of the hold rounds is in the flow (hd1), and the record rests on
``--only slack,electrical`` for hd1, so the whole sign-off of the new
layout is still to run. Its 2,141,734 um2 of standard cells remain
41,734 um2 over the goal of 2,100,000 um2.

With hold repaired only to its margin, the route stage leaves hold at
+0.020 ns, and nothing covers the later stages. Run hd1 kept that margin
to the end, but in hd3 the trunk stage's reroute took 0.063 ns or more
from one end. The sign-off read hold 0.025 to 0.068 ns better than the
flow in r12, hd1, hd3 and hd4.

The lead of 0.60 ns saves 676 hold buffers at SRAM inputs (hd3 against
hd1), but on the present flow it misses setup at the input gate of
``g_parity[1].g_bank[0]`` through the route of ``clknet_leaf_7_clk``.
Keeping that trunk in the first column gap, for example by driving the
loads south of the lower macro row from a net of their own, was not
tried. At 0.45 ns (hd4) the input gates of the cluster store were again
the worst ends, so the lead and the timing of these gates' enables have
to be closed together. The figure of 1.08 ns against 2.11 ns in the
record of in7 is the skew report's widest pair, and the gate of
``g_parity[0].g_bank[3]`` that it names is early by the tree builder's
own choice in every run, with setup met.
