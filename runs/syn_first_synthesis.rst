.. ===========================================================================
.. syn_first_synthesis.rst : first synthesis runs and the lane count
.. ===========================================================================

==================================
First synthesis and sizing
==================================

1 Runs
======

The block was synthesized at the slow corner with register names kept and
the instantiated clock gates, from ``make synth``. The counts below include
every flip-flop and clock gate and exclude the 14 macros.

.. table:: Synthesis runs

   ======  ========  =======  =========  ============  ===========================================
   Run     Commit    Cells    Registers  Area (um2)    RTL
   ======  ========  =======  =========  ============  ===========================================
   syn1    before    126,918  22,877     --            retire queues and a 64-entry output FIFO
           e4998d0
   syn2    e4998d0   112,397  16,914     1,731,854     neutral pass after the sweep, no output FIFO
   syn3    7e5b866   109,740  16,942     1,704,983     unknown-safe minimum search, window test moved
   ======  ========  =======  =========  ============  ===========================================

2 What changed between the runs
===============================

In ``syn1`` the neutral path held the clusters of each departed bin in
retire queues while the lanes drained, and the formatter had a 64-entry
FIFO. The reference model showed that the retire queues overflowed at
ordinary occupancy and that the FIFO never held more than the arrivals of
one cycle. The neutral pass now re-reads the clusters from the store after
the last link, and the formatter registers each cycle's two candidates
directly. That removed about 6,000 registers and 14,500 cells together. The count of ``syn3`` is the one used below.

3 Lane count
============

Each match lane synthesizes to about 36,400 cells on its own. With two
lanes the block has 109,740 cells, 4.5% above the planned 105,000. With one
lane it would have about 73,000 to 76,000, 28% below. Two lanes are
therefore nearest the plan, and they are also what the specification's
event interval of 128 cycles and latency of 224 cycles need. ``LANES`` is
2.

4 Outline
=========

Scan flip-flops add about 14.8 um2 each over the plain ones, so the swapped
netlist holds about 1.96 mm2 of standard cells. With 969,168 um2 of macros
at 58% the core is 5.04 mm2, which at 3:2 is about 2,750 x 1,834 um. The
floorplan script reads the area from the netlist and rounds to rows and
sites, which gave the outline of run ``pl3`` (section 2 of the placement
record).
