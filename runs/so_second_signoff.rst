.. ===========================================================================
.. so_second_signoff.rst : whole sign-off runs on the repaired layouts
.. ===========================================================================

==========================================
Whole sign-off on the repaired layouts
==========================================

1 Runs
======

After run ``so1`` the layout flow was repaired over four further layouts,
each judged by the sign-off timing groups. Two of them were given a whole
``signoff run``, as listed in the table below.

.. table:: Whole sign-off runs

   ======  ============  =====================  =========  ==========  ====================================
   Run     Commit        Layout                 Setup      Hold        Verdict
   ======  ============  =====================  =========  ==========  ====================================
   so2     a615ad6 and   fourth                 -0.001 ns  +0.014 ns   FAIL: slack, structure, record
           flow in work
   so3     dc6417e       fifth, the final one   +0.021 ns  +0.041 ns   FAIL: one stale pending row only
   ======  ============  =====================  =========  ==========  ====================================

2 Run so2
=========

Run ``so2`` passed 27 checks: every function, logic, layout, deck and
timing check but three. One endpoint missed setup by 0.001 ns at the slow
corner, a cluster-store SRAM read capture whose clock pin led by 0.153 ns.
The structure check found the scan lockup latch, which was then listed
under ``[[allow]]`` with its reason. The record check had no
``runs/signoff.csv`` yet.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.000976 ns (at least 0),
     u_cluster_store.g_parity[0].g_bank[1].u_sram.g_64x64.u_macro/A_DOUT[17] to
     u_cluster_store.g_parity[0].g_bank[1].u_sram.rdata[17]$_DFF_P_/D
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

The flow changes between ``so1`` and the final layout were: ports buffered
before the clock tree; the ``pclk`` tree lengthened at its root to the
``clk`` arrival, which closed the shift-mode hold of 1.32 ns; the shift
mode repaired as two more scenes; repair against the kit's extraction
scaled by 1.12 and 0.88 for the slow and fast corners, as the sign-off
reads it; the constant ``test_mode`` and ``scan_en`` nets repaired for
slew; each SRAM clock pin led by 0.30 ns against its read captures; and a
setup margin of 0.08 ns in the last rounds.

3 Run so3
=========

Run ``so3`` was made with ``--record`` on the final layout, which the
committed flow builds (a clean checkout rebuilt it and reached the same
slack, +0.021 ns). It took 19 minutes 30 seconds. Every check passed but
one item: the pending list still held the setup row of ``so2``, which the
sign-off rejects once nothing fails under it, and the row was then
removed. The figures are given in the table below.

.. table:: Figures of run so3

   ====================================  ===================
   Figure                                Value
   ====================================  ===================
   setup slack, func, slow               +0.021 ns
   hold slack, func and shift, fast      +0.041 ns
   setup slack, shift, slow              +18.13 ns
   clock latency, skew, port skew        2.04, 0.347, 0.234 ns
   clock slew                            62 ps
   placed cells, utilization             132,374, 62.1%
   wire length                           8,628,048 um
   router violations, DRC markers        0, 0
   LVS                                   12 of 12 items
   power (workload)                      93.3 mW
   static IR drop                        0.107% (1.28 mV)
   ====================================  ===================

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1117 s
   PASS  rtl          7 of 7 items passed, 1145 s
   PASS  drc          3 of 3 items passed, 1160 s
   SIGNOFF FAIL pfl_linker (not signed off): 28 passed; failed: slack

The clock trees of the final layout, from the flow's own report of the
arrival at every register (the middle of early and late arrival), are
given in the table below. The sign-off counts only the block's registers
in its latency and skew; this report covers the same registers per clock
and corner.

.. table:: Clock insertion delay and spread of the final layout (ns)

   =======  ==============  ==============  ==============  ==============
   Clock    Mean, slow      Spread, slow    Mean, fast      Spread, fast
   =======  ==============  ==============  ==============  ==============
   clk      1.962           0.274           0.794           0.177
   pclk     1.980           0.029           0.827           0.014
   =======  ==============  ==============  ==============  ==============

Each SRAM clock pin leads the mean arrival of its read captures by 0.14 to
0.46 ns at the slow corner, by design (specification, section 8).

4 Not covered by the sign-off
=============================

The project's own checks on the same layout give the results below. The
clock-trunk report fails and stands in ``signoff/pending``.

.. table:: Project checks on the final layout

   ==========================  =====================================================
   Check                       Result
   ==========================  =====================================================
   floorplan check             22 of 22 pass
   reserved Metal5 tracks      pass: no shape on the 69 reserved groups
   clock trunks                fail: 30.6 um and 34 vias below Metal4 outside pin
                               access, in 10 wiring groups of 801 trunk nets
   scan shift, eight chains    pass
   four-state reset            pass
   layout netlist equivalence  equivalent, 18 s
   ==========================  =====================================================

The trunk misses are short Metal3 links that the router made between
neighbouring tree buffers and two jogs in mid-route. They are fixed by a
scripted reroute of those nets on the routed database, which has not been
written yet. The extra rules of the kit's DRC deck were not run.
