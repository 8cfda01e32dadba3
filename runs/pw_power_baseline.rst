.. ===========================================================================
.. pw_power_baseline.rst : power and added cells of release 1.0
.. ===========================================================================

==========================================
Power and added-cell baseline, release 1.0
==========================================

Run ``pw0`` is the sign-off's power check on the release layout, built
from a clean checkout of release 1.0 (commit 12774b1). It gives 93.373 mW
on the testbench's sustained workload (24 events in 3,280 cycles of
``clk``), at the typical corner in the functional mode. Run ``pw1`` is the
layout rebuilt at commit 0922723 with the repair ledger, from a copy of
that build, so that place, tree, route, ECO and the later stages ran again.
Power figures come from ``make report-power`` on ``pw0`` and added-cell
figures from ``make report-repairs`` on ``pw1``.

1 Power by class
================

The power of ``pw0`` by cell class is given in the table below. The
classes are those of the cell report, with the logic split by whether
synthesis or a repair made it.

.. table:: Power by class (run pw0)

   =======================  =======  =======  =======
   Class                    Cells    mW       Share
   =======================  =======  =======  =======
   flip-flops               16,942   52.594   56.3%
   clock tree               3,355    23.424   25.1%
   clock gates              99       0.277    0.3%
   SRAM macros              14       3.495    3.7%
   synthesized logic        85,681   8.504    9.1%
   logic rebuilt by repair  1,579    0.176    0.2%
   repair buffers           16,124   4.546    4.9%
   hold buffers             3,167    0.237    0.3%
   scan-enable buffers      2,867    0.000    0.0%
   port buffers             491      0.118    0.1%
   tie cells                2,555    0.000    0.0%
   antenna, lockup, fill    149,307  0.002    0.0%
   total                    282,181  93.373   100%
   =======================  =======  =======  =======

Flip-flops and the clock tree draw 81% of the power, the logic 9.3% and
the SRAMs 3.7%. Scan-enable buffers and ties draw nothing on the workload,
since their nets stay constant. The report checks that its rows add up to
the power check's total within 0.01 mW and that the power run names the
same instances and masters as the DEF.

2 Power by unit
===============

The table below gives the power of ``pw0`` by top-level unit, in mW. An
SRAM counts under the unit of its name, and the clock tree cells form the
unit ``clock``. The unit ``top`` holds the port registers, port buffers and
the fill.

.. table:: Power by unit in mW (run pw0)

   ===============  =======  ======  =====  =====  ======  =====  =====  =======
   Unit             Cells    Total   Share  Flops  Clock   SRAM   Logic  Buffers
   ===============  =======  ======  =====  =====  ======  =====  =====  =======
   clock            3,355    23.424  25.1%  --     23.424  --     --     --
   g_lane[0]        38,919   11.220  12.0%  6.492  0.035   --     3.749  0.944
   g_lane[1]        38,670   9.555   10.2%  5.539  0.037   --     3.231  0.749
   u_clu_binner     8,860    8.515   9.1%   7.653  0.005   --     0.378  0.479
   u_trk_binner     8,712    8.477   9.1%   7.781  0.005   --     0.319  0.372
   u_cluster_store  8,142    8.078   8.7%   5.598  --      1.297  0.180  1.004
   u_track_store    4,264    4.833   5.2%   2.907  --      1.302  0.130  0.494
   g_bank[0]        2,691    3.806   4.1%   3.156  --      0.507  0.071  0.072
   g_bank[1]        2,713    3.671   3.9%   3.154  --      0.389  0.049  0.079
   top              150,663  2.445   2.6%   2.034  --      --     --     0.409
   u_neutral        2,437    2.126   2.3%   1.918  0.002   --     0.124  0.081
   u_window         3,554    1.933   2.1%   1.587  0.036   --     0.233  0.077
   u_sweep          1,684    1.890   2.0%   1.803  0.023   --     0.033  0.031
   u_formatter      751      1.266   1.4%   1.143  --      --     0.080  0.043
   u_regs           2,001    1.060   1.1%   0.989  0.056   --     0.010  0.005
   u_acc_arb        3,817    0.626   0.7%   0.397  0.078   --     0.092  0.059
   u_apb_if         936      0.428   0.5%   0.426  --      --     0.001  0.002
   u_core_reset     8        0.015   0.0%   0.014  --      --     --     0.001
   u_apb_reset      4        0.004   0.0%   0.004  --      --     --     --
   ===============  =======  ======  =====  =====  ======  =====  =====  =======

3 Clock gating
==============

The report traces ``clk`` and ``pclk`` from their ports through the tree's
buffers and inverters and through each clock gate from ``CLK`` to
``GCLK``. All 99 gates are ``sg13g2_slgcp_1``, and the trace reaches every
flip-flop, with no other load on a clock net. Of the 16,942 flip-flops,
10,936 stand behind a gate and 6,006 do not, as listed by unit in the
table below.

.. table:: Flip-flops behind gates and on free-running clocks (run pw0)

   ===============  ======  =====  ====  ========  ======  =======  =======
   Unit             Gated   clk    pclk  Gated mW  clk mW  pclk mW  Gated
   ===============  ======  =====  ====  ========  ======  =======  =======
   g_bank[0]        0       480    0     0.000     3.156   0.000    0.0%
   g_bank[1]        0       480    0     0.000     3.154   0.000    0.0%
   g_lane[0]        3,482   10     0     6.428     0.064   0.000    99.0%
   g_lane[1]        3,472   10     0     5.465     0.073   0.000    98.7%
   top              0       262    39    0.000     1.950   0.084    0.0%
   u_acc_arb        832     28     0     0.224     0.173   0.000    56.3%
   u_apb_if         0       39     80    0.000     0.255   0.171    0.0%
   u_apb_reset      0       0      2     0.000     0.000   0.004    0.0%
   u_clu_binner     136     1,215  0     0.493     7.160   0.000    6.4%
   u_cluster_store  0       900    0     0.000     5.598   0.000    0.0%
   u_core_reset     0       2      0     0.000     0.014   0.000    0.0%
   u_formatter      0       149    0     0.000     1.143   0.000    0.0%
   u_neutral        64      286    0     0.005     1.913   0.000    0.3%
   u_regs           759     143    0     0.049     0.940   0.000    4.9%
   u_sweep          699     139    0     0.890     0.913   0.000    49.4%
   u_track_store    0       471    0     0.000     2.907   0.000    0.0%
   u_trk_binner     136     1,271  0     0.493     7.298   0.000    6.2%
   u_window         1,356   0      0     1.587     0.000   0.000    100%
   total            10,936  5,885  121   15.624    36.710  0.260    29.7%
   ===============  ======  =====  ====  ========  ======  =======  =======

The ungated flip-flops draw 36.97 mW, 70% of the flip-flop power, and the
clock tree draws 17.914 mW on free-running nets against 5.509 mW behind
gates. The lanes are gated almost whole, by ten gates each whose enable is
at 1 for 19.0% (lane 0) and 16.0% (lane 1) of the time. The accumulator
arbiter's 32 entry gates and the 24 gates of the register file open for
at most 1.1% of the time, the window's pair gates for 1.1% to 3.4%. The two
accumulator banks, both stores, the formatter and the port registers have
no gate at all. A few lines of the gate table follow.

.. code-block:: text

   gate                                              flops  flop mW  tree  tree mW enable % toggles/cyc
   g_lane[0].u_lane.g_gate[1].u_gate.u_cell            918    1.382   294    0.602     19.0      0.0357
   u_acc_arb.g_bank[0].g_entry[0].u_gate.u_cell         26    0.007     5    0.001      0.9      0.0173
   u_trk_binner.u_item_gate.u_cell                     136    0.483    21    0.140     39.1      0.0122
   u_window.u_shift_gate.u_cell                        828    1.232   158    0.275     10.8      0.1246

4 Ungated register groups
=========================

The ungated flip-flops fall into 261 register groups, their names with the
bit indices stripped. For each flop, the changes per cycle are the toggles
per second of its ``Q`` net divided by the clock frequency, which is half
the toggle rate of the clock port (154.999 MHz for ``clk``). The workload
activity comes from a run without cell delays, so each change of a ``Q``
is one toggle at the clock edge, and the figure is the share of cycles in
which that bit changes, at most. The table below gives the mean and the
largest of this figure over each group's bits, for the 15 groups that draw
the most.

.. table:: Ungated register groups by flop power (run pw0)

   ===================================================  =====  ======  ======  ======
   Register group                                       Flops  mW      Mean    Max
   ===================================================  =====  ======  ======  ======
   ``u_trk_binner.g_queue[1].store``                    576    3.288   0.0008  0.0020
   ``u_trk_binner.g_queue[0].store``                    576    3.275   0.0014  0.0036
   ``u_clu_binner.g_queue[3].store``                    280    1.673   0.0002  0.0008
   ``u_clu_binner.g_queue[1].store``                    280    1.655   0.0003  0.0010
   ``u_clu_binner.g_queue[2].store``                    280    1.629   0.0004  0.0015
   ``u_clu_binner.g_queue[0].store``                    280    1.628   0.0005  0.0018
   ``g_bank[1].u_acc_bank.touched``                     192    1.203   0.0009  0.0043
   ``g_bank[0].u_acc_bank.touched``                     192    1.195   0.0010  0.0048
   ``u_formatter.cand_data``                            128    0.993   0.0884  0.1992
   ``trk_data_q``                                       128    0.967   0.0865  0.1452
   ``clu_data_q``                                       128    0.935   0.0775  0.1411
   ``u_neutral.neu_cand``                               128    0.848   0.0550  0.1528
   ``u_regs.counter``                                   128    0.833   0.0010  0.0461
   ``g_bank[0].u_acc_bank.written_data``                96     0.654   0.0446  0.1852
   ``g_bank[1].u_acc_bank.written_data``                96     0.653   0.0407  0.1574
   ===================================================  =====  ======  ======  ======

The report sums the quiet groups in the lines below.

.. code-block:: text

   ungated: 6006 flops, 36.970 mW
   groups whose bits change in less than 1% of cycles on the mean: 67 groups, 3143 flops, 18.164 mW
   groups whose bits change in less than 5% of cycles on the mean: 163 groups, 5125 flops, 30.672 mW

The six binner queue stores hold 2,272 flip-flops and draw 13.148 mW, a
seventh of the block, while their bits change in well under 1% of cycles.
With the accumulators' ``touched`` flags (384 flops, 2.398 mW) they are
the first groups to gate. The port registers and the formatter's output
change in 8% to 9% of cycles on the mean and gain less.

5 Added cells by cause
======================

The layout adds 30,138 cells to the synthesized netlist. The ledger of
``pw1`` names the step that made 26,289 of them. The other 3,849 come
from the tree stage, scan stitching and the router's own antenna repair,
which the ledger does not wrap, as listed in the table below.

.. table:: Added cells by class and step (run pw1)

   ===================  ======  =============================================================
   Class                Cells   Made by
   ===================  ======  =============================================================
   repair buffers       16,124  global placement 11,307, tree setup repair 2,492, placement
                                setup repair 1,295, placement repair_design 632, route
                                repair_design 389, route rounds 9
   clock tree           3,355   tree stage
   hold buffers         3,167   tree hold repair 1,947, route rounds 607 and 95, repair on
                                extracted wires 501, setup repairs 17
   scan-enable buffers  2,867   global placement 2,671, tree setup repair 158, placement setup
                                repair 37, route repair_design 1
   tie cells            2,553   placement repair_design 2,552, scan stitching 1
   logic rebuilt        1,579   tree setup repair
   port buffers         491     tree stage
   antenna, lockup      2       the router's antenna diode in detailed routing, scan stitching
   ===================  ======  =============================================================

Each step's cells are given in the table below, with what the timer listed
before the step ran. Removed counts include the synthesized cells that the
step took out.

.. table:: Repair steps (run pw1)

   =====================  ======  ================  ======  ===========================================
   Step                   Added   Removed (synth.)  Final   Listed before the step
   =====================  ======  ================  ======  ===========================================
   place_global           17,856  5,167 (5,167)     13,978  --
   place_design           3,645   682 (0)           3,184   98 nets: 22 slew, 42 capacitance, 34 fanout
   place_setup            1,886   1,870 (153)       1,334   1,382 setup endpoints, worst -2.435 ns
   cts_setup              4,244   4,167 (1,674)     4,244   122 setup endpoints, worst -0.233 ns
   cts_hold               1,947   0                 1,947   1,059 hold endpoints, worst -0.689 ns
   route_design           390     0                 390     24 nets: 2 slew, 22 capacitance
   route_antennas         0       0                 0       --
   route_routed           501     0                 501     25 setup and 74 hold endpoints
   route_round1, 3 steps  615     0                 615     5 nets, 13 setup and 0 hold endpoints
   route_round2, 3 steps  96      0                 96      0 nets, 0 setup and 0 hold endpoints
   eco_resize             0       0                 0       0 setup endpoints, 3 buffers resized
   =====================  ======  ================  ======  ===========================================

The timing-driven global placement's own design repair makes most of the
repair buffers. It took out 5,167 synthesized buffers and inverters and
built its own trees, and 2,780 of its buffers still drive the
constant-high net of the synthesized tie cell ``_186499_``, which holds
14,945 ``RESET_B`` pins of flip-flops without reset. Another 121 sit
behind the tie-low cell. The 2,552 ties of ``repair_design`` replaced only
part of these trees. The 2,901 buffers draw next to nothing, as their nets
stay constant, but they are 18% of the repair buffers. The reset net (the
mux ``_105025_``, 1,948 ``RESET_B`` pins) gathers 422 buffers over four
steps, and the scan enable its whole tree of 2,867.

Before ``repair_design`` at placement the timer listed 98 nets over a
limit, among them 34 fanout violations at fanout 9 against a limit of 8,
and 20 of those drivers kept a buffer. Only 43 of the step's 632 surviving
buffers stand behind a listed driver, and the rest serve nets that the
check types did not report (*Tools*, section 5). The same holds
for the route stage's ``repair_design``, with 9 of 390 behind a listed
driver. The tree stage's setup repair rebuilt logic cones (1,579 gates for
1,674 synthesized ones), and its largest buffer trees hang on the lanes'
window registers (``win_eta_2``, ``win_phi_2``, about 73 loads each). The
tree's hold repair put 1,782 of its 1,947 buffers behind registers of the
cluster and track stores, in front of the SRAM inputs. The route rounds'
hold repair added 607 and 95 buffers while the timer listed no violating
endpoint before either round, since it pads endpoints that meet hold by
less than its margin (*Tools*, section 5).

6 Rebuild with the ledger
=========================

The ledger calls leave the layout as it was. Run ``pw1`` gave the release
views, as compared in the table below, and its placed, tree and route
databases (``4_place.def``, ``5_cts.def``, ``6_1_global.def``,
``6_route.def``) equal those of the release build too.

.. table:: Release build and run pw1

   ===========================  ==================  ==================
   View                         Release (SHA-256)   pw1 (SHA-256)
   ===========================  ==================  ==================
   ``pfl_linker.def``           391e1bf28252e614    391e1bf28252e614
   ``pfl_linker.v``             9176bec2a007a915    9176bec2a007a915
   GDS, dates fixed as handed   ceb8ab0ebdf308d4    ceb8ab0ebdf308d4
   ===========================  ==================  ==================

The stages ran with their own thread counts, four in general and eight in
detailed routing, on four cores. Place took 72 s, the tree stage 156 s, the
route stage 381 s and the ECO stage 44 s.

7 Checks on bad inputs
======================

Each report was run once on a damaged copy of one input and failed with
the lines in the table below.

.. table:: Bad inputs

   ======================  ========================================  =====================================================
   Report                  Fault                                     Line
   ======================  ========================================  =====================================================
   ``report_power.py``     ``instances.tsv`` cut within a line       ``FAIL ...instances.tsv: unparsed line 178637``
   ``report_power.py``     ``instances.tsv`` cut after 200,000       ``FAIL _149300_ of the DEF is not in instances.tsv``
                           lines
   ``report_power.py``     ``activity.tcl`` cut after 300,000 lines  ``FAIL no activity of g_lane[0]...u_cell.GATE``
   ``report_power.py``     one row raised by 0.1 mW                  ``FAIL instances.tsv adds up to 93.473 mW, the
                                                                     power check gives 93.373 mW``
   ``report_repairs.py``   route ledger cut after 1,500 lines        ``FAIL ...: route_round1_hold has no summary line``
   ``report_repairs.py``   route ledger cut within a line            ``FAIL ...: the last line is cut``
   ``report_repairs.py``   ECO ledger missing                        ``FAIL cannot read ...repair_ledger.eco.tsv``
   ======================  ========================================  =====================================================

The power report's unit and class of each cell were compared with those of
the cell report's Tcl classification on all 282,181 components of the
release DEF, and all agreed.

8 Not checked
=============

The power check was not run again on ``pw1``, whose DEF equals the one
that ``pw0`` judged. All activity figures belong to the one workload case,
without glitches, and a group's enable would have to be on at least as
often as its busiest bit, which the mean does not bound. The ledger lists
violations of the functional mode only, and its hold count at placement
(829 endpoints under ideal clocks) is not the repair's own. Before the
repair on extracted wires the timer still held the global route's
estimate, so its 25 setup and 74 hold endpoints are not those that the
repair saw. Why the design repairs buffer nets beyond those listed, and
whether the buffers on the tie nets could go, is left open.
