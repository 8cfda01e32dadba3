.. ===========================================================================
.. sp1.rst : spare cells for metal-only ECOs, first layout
.. ===========================================================================

==========================================
Spare cells for metal-only ECOs (run sp1)
==========================================

The layout of release 1.1 held no spare cells, so any later logic fix
needed new base layers. Run ``sp1`` is the layout from placement on with
the spare-cell scheme of the implementation specification, section 6.1:
84 groups inserted after the first global placement, their flip-flops
clocked from ``clk`` and stitched into the chains, their inputs on the
shared ties and their gates held from repair. The synthesized netlist and
the stages up to the power grid are those of run ``r12``.

1 Pool and checks
=================

The placement stage printed the pool, and the floorplan check passed all
25 checks on the placed DEF, its three spare checks among them::

   spares: 84 groups, 110 flops and 1572 logic cells, 22259.1 um2
   PASS spare_groups: 84 groups (apb 2 counter 4 formatter 4 grid 66 readout 2
        regs 2 sweep 4), 1682 cells, 22259.1 um2, 1.10 % of the other standard cells
   PASS spare_places: cells at most 27.8 um from their group's middle (limit 40.0)
   PASS spare_pins: faults: ; chain ends on a spare flop:

Every group survived the later stages intact. On the final DEF the spare
checks passed again (1.04% of the other standard cells, cells at most
29.4 um from their group's middle), and the final stage wrote 1,682 rows
into ``pfl_linker_spares.csv``. On a final DEF the check also fails three
tests that only a placed DEF can pass (utilization and padding with the
fill, and chains traced through hold delay cells), exactly as it does on
the final DEF of ``r12``.

The spare check was seen to fail three times. An earlier try of this run
with a 188 um grid gave 95 groups and failed ``spare_groups`` with
"1.23 % of the other standard cells, outside 0.9 1.2". ``make
bad-spares`` moves ``spare_counter1_xor2_1`` 100 um east in a copy of the
placed DEF, and the check then fails ``spare_places`` with the cell
110.9 um from its group's middle. On the final DEF of ``r12``, which has no
spares, it fails ``spare_groups`` with "0 grid groups, the scheme gives 66".
The hand-off copy stops on a spare table without its first line.

2 Figures against r12
=====================

The figures of both runs are listed in the table below. Slack is that of
the flow's own reports, and at the end that of the sign-off's slack and
electrical groups (``--only slack,electrical``). The chain lengths count
flip-flops.

.. table:: Run sp1 against r12

   =======================================  ====================  ====================
   Figure                                   r12                   sp1
   =======================================  ====================  ====================
   placement, setup after repair (ns)       +0.03                 +0.02
   ties, pins tied low / high               2,085 / 15,865        5,863 / 15,975
   scan chains (flip-flops)                 2,120, 2,116 last     2,134, 2,128 last
   tree cells at the tree stage             3,331                 4,043
   tree stage, setup / hold (ns)            +0.116 / +0.015       +0.145 / +0.026
   global route, setup before repair (ns)   -7.819, -491.5 total  -7.238, -495.6 total
   global route, setup after repair (ns)    -4.201, -239.2 total  -2.090, -115.1 total
   global route overflow                    0                     0
   detailed route, first iteration          8,086 violations      8,268 violations
   final, flow, setup / hold (ns)           -0.002 / +0.053       -0.038 / +0.050
   sign-off slack, setup / hold (ns)        +0.130 / +0.080       -0.005 / +0.058
   sign-off electrical                      pass                  pass (19 of 19)
   standard cells                           130,171               132,210
   standard-cell area (um2)                 2,161,045             2,163,572
   area without spares (um2)                2,161,045             2,141,313
   spare cells, area (um2)                  --                    1,682, 22,259
   tie cells, area (um2)                    2,788, 20,234         3,415, 24,785
   clock-tree cells, area (um2)             3,180, 59,570         3,892, 52,340
   repair buffers, area (um2)               15,730, 127,458       14,696, 113,043
   hold buffers                             4,257                 4,080
   layout time, placement to final (s)      784                   581
   =======================================  ====================  ====================

The spares cost 22,259 um2 and their ties 4,551 um2 more (627 ties, at most
eight pins each). The whole standard-cell area grew by only 2,528 um2,
because the repairs of this placement added 14,415 um2 fewer buffers than
those of ``r12``. The difference lies within the spread between layouts
and is not a gain of the scheme.

3 Timing
========

The sign-off's setup check failed by 4.5 ps on one of 35,116 endpoints::

   fail setup/func/slow_1p08V_125C: -0.004543 ns (at least 0),
   u_cluster_store.g_parity[1].g_bank[0].u_sram.g_64x64.u_macro/A_DOUT[31] to
   u_cluster_store.g_parity[1].g_bank[0].u_sram.rdata[31]$_DFF_P_/D

That is the read capture of a cluster-store SRAM, the path that binds in
every layout of this block. Its macro clock buffer ended 0.336 ns short on
the flow's extraction after routing, and the ECO stage's strongest buffer
(``sg13g2_buf_16``) brought it to -0.038 ns. In ``r12`` the same macro
stood at +0.086 ns and reached +0.369 ns. No spare group stands in the
north band's channel, where that macro's captures lie. The tree, however,
was built with 110 more sinks on the ungated root, spread over the whole
die, and came out with 712 more cells (37 of them serve spare flops only),
so the tree nets near that macro changed. Run ``sp2`` showed that the
growth comes with the new placement and not with the spare sinks. The miss
is left open.

4 Other checks
==============

The layout netlist was proved equal to the RTL (``make equiv-layout``) on
the placed database in 18 s and on the final one in 23 s: with ``scan_en``
at 0 the spare flops lie outside every compared cone, and the spare gates
drive nothing. ``make scan-sim`` passed on the final netlist, all eight
chains of 2,128 to 2,134 stages shifting in order, and the floorplan check
found no spare flop at a chain's end. ``make reset-sim`` passed; it runs
on the RTL, which holds no spares, as do the sign-off's design and bench
groups, which passed (14 and 13 items). No script in the flow, the scripts
or the tools holds a count of scan flip-flops or a chain length.

``make handoff`` on the layout of ``sp1`` passed the abstract, GDS and
netlist checks (17,066 scan flip-flops, all eight chains traced in the
listed order) and all three timing views and arc checks. The timing-view
check counts 1,939 drivers that drive nothing, against 365 in ``r12``: the
1,572 spare gates and their like. Both constraint checks failed on the
``pclk`` reference register, which lies 6.7 ps from the mean ``pclk``
arrival at the slow corner against a bound of 5 ps (3.9 ps in ``r12``).
The ``pclk`` tree of this layout has 11 buffers ahead of it against 14,
and even the register nearest the mean at all three corners, which the
hand-off picks, lies outside the bound. No spare is clocked from ``pclk``,
so the fault comes with the new layout. It is left open. The spare table
was copied beside the views.

After ``sp2`` was undone, the layout was rebuilt from the tree stage on
(run ``sp3``), and its final DEF equalled that of ``sp1`` by SHA-256. The
final database holds the dont-touch flag on all 1,572 spare gates and on
none of the 110 spare flip-flops.

Left unchecked: the sign-off's netlist checks (``gatesim``, ``equiv``,
``rtl``, ``structure``, ``crossings``), its power check and its decks,
which only a whole sign-off runs; the bad-input cases other than
``bad-spares``; and an ECO actually made on the spares.
