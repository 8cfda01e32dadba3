.. ===========================================================================
.. sp2.rst : spare flip-flops hung on leaves after the tree, undone
.. ===========================================================================

===================================================
Spare flip-flops on leaves after the tree (run sp2)
===================================================

Run ``sp1`` built its clock tree with 4,043 cells against 3,331 in
``r12``, and one SRAM read capture then missed setup at the sign-off by
4.5 ps. The 110 spare flip-flops were sinks of the tree builder on the
ungated root, spread over the whole die, and were suspected of the growth.
Run ``sp2`` took them off ``clk`` while the tree was built and hung each
on the nearest ungated leaf net with room for one more load and no macro
on it. It started from the placement of ``sp1``, unchanged.

The tree stage printed::

   cts: 110 spare flops on leaf nets, 880.0 um from the leaf driver at most
   cts: 3977 tree cells, 958 moved clear of the Metal4 straps, 394 still within 1.5 um after legalization

The tree figures of the three runs are listed in the table below.

.. table:: Tree with and without spare sinks

   ======  ===============================  ==========  ===========  ==========
   Run     Spare flip-flops                 Tree cells  Trunk nets   Leaf nets
   ======  ===============================  ==========  ===========  ==========
   r12     none                             3,331       910          2,423
   sp1     sinks of the tree builder        4,043       1,127        2,918
   sp2     hung on leaves after the tree    3,977       1,099        2,880
   ======  ===============================  ==========  ===========  ==========

Without the spare sinks the tree kept 646 of the 712 cells that it had
gained, so the growth comes with the placement of ``sp1`` and not with the
spare flip-flops as sinks. Ungated leaves with room lie only where the
free-running registers stand, and one spare flip-flop was hung on a leaf
880 um away, a clock wire that no timing repair would take back. The run
was stopped after the tree stage and the change undone: spare flip-flops
stay ordinary sinks of the tree builder, as in ``sp1``. The setup miss of
``sp1`` was not examined further.
