.. ===========================================================================
.. so_first_signoff.rst : first whole sign-off run on the routed block
.. ===========================================================================

==================================
First whole sign-off run
==================================

1 Run
=====

Run ``so1`` is the first whole ``signoff run signoff/pfl_linker.toml`` on
the routed block, made on commit bfb87f3 with the layout stages then in
progress (clock tree, routing, fill and GDS at their first settings). It
took 15 minutes 40 seconds and ended with ``SIGNOFF FAIL``. Both modes were
timed at the slow, typical and fast corners with extracted parasitics and
5% derates. The verdicts are listed in the table below.

.. table:: Verdicts of run so1

   ====================================================  =====================================================
   Checks                                                Verdict
   ====================================================  =====================================================
   lock, design, bench, coverage, mutants, size          pass
   placement, macros, grid, routing, antenna             pass (0 router violations)
   drc, lvs                                              pass (kit decks, extra rules left out)
   corners, clocks, sdc, constrained, exceptions, goals  pass
   rtl, structure, crossings, equiv, power, ir,          error: the netlist could not be read
   gatesim (final netlist)
   parasitics                                            fail: one net without parasitics
   slack                                                 fail: setup -0.060 ns (func, slow), hold -1.32 ns
                                                         (shift, slow), removal -0.008 ns (shift, fast)
   electrical                                            fail: 4 slews, 1 load, 67 ports without a buffer
   record                                                error: no row in runs/signoff.csv yet
   ====================================================  =====================================================

2 Figures
=========

The main figures of the run are given in the table below.

.. table:: Figures of run so1

   ====================================  ===============
   Figure                                Value
   ====================================  ===============
   placed cells                          134,456
   cell area                             2,195,573 um2
   utilization                           62.8%
   wire length                           8,631,318 um
   setup slack, func, slow               -0.060 ns
   hold slack, func, fast                +0.044 ns
   hold slack, shift, slow               -1.323 ns
   clock latency, skew                   2.54 ns, 0.334 ns
   port skew                             0.169 ns
   ====================================  ===============

3 Causes
========

The lockup latch's tie cell and its net had the same name
(``scan_lockup_tie_3``), which a Verilog netlist cannot hold. Every check
that reads the final netlist stopped on it, and the extraction left the
net without parasitics.

.. code-block:: text

   ERROR: Cannot add cell `\scan_lockup_tie_3' because a signal with the
   same name was already created

In shift mode one tester clock drives both clock ports, and the ``pclk``
tree was 1.4 ns shorter than the ``clk`` tree, so the crossing data paths
from ``pclk`` registers to ``clk`` registers missed hold by up to 1.32 ns.

.. code-block:: text

   hold/shift/slow_1p08V_125C: -1.3225 ns, u_apb_if.wdata_held[23] to
   u_regs.prog_dr2_max[23]; 129 of 34932 endpoints miss

The setup miss of 0.060 ns in six endpoints, from the reset synchronizer's
tree to cluster bank 3, and the slew and load misses, came from a flow
that repaired against its own extraction rather than the kit's rules, with
no margin. The placement stage buffered no ports.

4 Fixes that followed
=====================

The tie net was renamed (``scan_lockup_high_3``). The layout flow now
buffers the ports before the clock tree, lengthens the ``pclk`` tree at
its root to the ``clk`` tree's mean arrival, repairs the shift mode as two
more scenes, extracts with the kit's rules as the sign-off does, and keeps
margins of 10% on slew and load and 0.05 ns on setup.
