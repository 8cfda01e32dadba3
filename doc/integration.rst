.. ===========================================================================
.. integration.rst : notes for chip integration of pfl_linker
.. ===========================================================================

=====================================
pfl_linker integration notes
=====================================

1 Block
=======

``pfl_linker`` is delivered as one hard block. It has two clocks, two
asynchronous active-low resets, the track and cluster input streams, the
candidate output stream, an APB3 slave and eight scan chains. The ports
and their protocols are specified in the interface specification.

2 Placement in the chip
=======================

The block is a 3:2 rectangle, wider than tall. The pins lie on three edges,
as listed in the table below, so the block is placed with its west edge
towards the track and cluster sources and its east edge towards the
candidate sorter.

.. table:: Pin edges

   =========  ============================================  ===============
   Edge       Ports                                         Layer
   =========  ============================================  ===============
   west       ``trk_*``, ``clu_*``                          Metal3
   east       ``cand_*``                                    Metal3
   north      ``apb_*``, ``scan_*``, ``test_mode``,         Metal4
              ``clk``, ``pclk``, ``rst_n``, ``presetn``
   =========  ============================================  ===============

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for
its grid. One Metal5 track in four is left free for the chip, in groups of
16 adjacent tracks every 64 tracks counted from the block's first Metal5
track, and these groups stay open in the block's abstract. TopMetal2 is
free over the whole block. The supply pins ``VDD`` and ``VSS`` are the
TopMetal1 straps.

3 Timing
========

Port budgets are measured from the mean clock arrival at the block's
registers. The chip must meet the budgets in the table below.

.. table:: Port budgets

   ==============  =======  ====================================
   Ports           Clock    Budget
   ==============  =======  ====================================
   ``trk_*``       clk      input arrives by 2.6 ns
   ``clu_*``       clk      input arrives by 3.2 ns
   ``cand_*``      clk      output leaves 2.9 ns before the edge
   ``apb_*``       pclk     10 ns each way
   every port      both     16 ns each way in scan shift (40 ns)
   ==============  =======  ====================================

``clk`` and ``pclk`` are asynchronous. ``rst_n`` and ``presetn`` may be
asserted at any time and are released inside the block through its own
synchronizers. In scan shift, ``scan_en`` and ``test_mode`` are 1 and both
clocks must be driven in phase at 25 MHz.

4 Power
=======

The block's static IR drop is held to 3% of the supply on each rail at its
own supply pins. The drop in the chip's grid above the block comes on top
and must be budgeted by the chip.
