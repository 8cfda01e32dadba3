.. ===========================================================================
.. fa_area_recovery.rst : cells added by the layout, taken back
.. ===========================================================================

============================
Area recovery in the layout
============================

The layout of release 1.0 added 30,138 cells to the synthesized netlist,
and the repair ledger of run pw1 traced them to their repairs (record
*Power and added-cell baseline, release 1.0*). With the register groups
clock-gated (run ve), the gated branches added scan-only hold buffers, and
the layout held 133,459 standard cells and 2,166,760 um2. The runs below
took the added cells back at their causes, on the RTL of ve.

1 Causes and fixes
==================

Constant pins. Synthesis ties the reset pins of the 14,945 flip-flops
without reset to one ``sg13g2_tiehi``, and the placement's repair built a
tree of buffers and inverters behind it and gave nearly every SRAM pin
that the RTL ties a tie cell of its own (``RSZ-9912``, 2,552 ties). The
placement stage now drives every constant pin from shared ties, at most
eight pins a tie (Liberty's fanout limit, which the sign-off holds) within
80 um, and keeps those nets whole through the later repairs.

Scan enable. ``scan_en`` is constant in function and timed at 25 MHz in
shift, but the placement's repair buffered it as a signal. It now gets a
tree of its own of small inverters, each new cell on the site of an old
one nearby, so that legalization does not push the placement about.

Scan-only hold buffers (weakness W2). After the clock tree, the ``clk``
part of each chain is put in leaf-buffer order: the registers of one leaf
net in a row, the next leaf the one nearest to the last register. Each
chain keeps its registers, ends, ``pclk`` segment and lockup latch. The
placed order stays in ``scan_chains_placed.txt``, which the floorplan
check reads, and the new order goes to ``scan_chains.txt`` and the hand-off.

SRAM hold margin. The macros' fast views already carry their hold times
(0.16 to 0.23 ns on the enables, 0.28 to 0.41 ns on address and data), and
in release 1.0 the sign-off read these pins at most 0.023 ns worse than
the flow. The margin over the hold uncertainty went from 0.10 to 0.05 ns.

2 Runs
======

The runs are listed in the table below, all on the RTL of ve and to GDS
unless stated.

.. table:: Area-recovery runs

   ======  ===========================================  =================  ===============  ==========
   Run     Change                                       GR WNS / TNS (ns)  Final WNS, hold  Std. cells
                                                        after repair       (ns)             (um2)
   ======  ===========================================  =================  ===============  ==========
   ve      none (clock gating alone)                    -3.47 / -167       +0.073, +0.064   2,166,760
   in1     the four fixes, first version                -2.02 / -98        stopped: a       --
                                                                           wiring loop on
                                                                           tie net tie_266
   in2     the four fixes, ties kept whole, new         -4.20 / -239       stopped at the   --
           scan-enable tree                                                route gate
   in3     in2 with the route gate lifted               -4.20 / -239       +0.077, +0.054   2,147,693
   in4     in3 with the new nets named apart from       -7.82 / -492,      -0.174, +0.056   --
           their cells in placement                     -2.98 / -254
   ======  ===========================================  =================  ===============  ==========

Run in1 ended at the route stage's wiring check, with one loop on a shared
tie net that the repairs had parted; in2 keeps those nets whole. Run in2
stopped at the gate of -4.0 ns, and in3, the same layout let through,
closed. The gate is now -5.0 ns worst and -500 ns total.

The hand-off's timing-view check failed on in3: the new tie and
scan-enable nets carried their driver cells' names, and the SPEF reader
took their nodes ``tie_1637:4`` for pins of the cells, leaving 5,084
drivers partially unannotated. Naming the nets apart in placement (in4)
moved the whole layout and lost 0.25 ns of setup, so the final stage
renames them instead, once the layout is fixed. Run r11 is the layout of
in3 with those names; it failed the sign-off on slack and slew, and the
release layout is run r12 (record *Extraction and limits against
sign-off*).

3 Before and after
==================

The cells of ve and in3 by class are given in the table below, from
``make report-cells``.

.. table:: Cells by class, ve and in3

   ====================  ========  ==========  ========  ==========
   Class                 ve        ve (um2)    in3       in3 (um2)
   ====================  ========  ==========  ========  ==========
   logic                 84,312    804,510     84,184    804,968
   registers             16,956    1,077,975   16,956    1,078,265
   clock gates           151       4,658       151       4,658
   tie cells             2,555     18,543      2,788     20,234
   port buffers          492       5,249       490       5,251
   repair buffers        17,723    133,342     15,797    125,598
   hold buffers          4,699     50,742      3,095     35,733
   clock tree            3,654     52,238      3,180     59,509
   scan-enable buffers   2,912     19,452      2,425     13,421
   antenna, lockup       5         51          6         56
   total                 133,459   2,166,760   129,072   2,147,693
   ====================  ========  ==========  ========  ==========

Repair buffers fell by 1,926 with the tie tree gone, the scan-only hold
buffers fell from 1,414 to 44 and the hold buffers at SRAM inputs from
2,265 to 2,042. The scan-enable tree is 487 cells and 6,031 um2 smaller.
The clock tree grew by 7,271 um2, with fewer but larger cells.

4 Further attempts
==================

Three more changes went at the two remaining causes, each on the layout
of in3 (commit 916bcd6, whose layout is reproduced as run r11) and each
taken back. The repair ledger of r11 shows that the timing-driven global
placement adds 19,272 buffers and removes 6,939, the largest share of the
repair buffers, and that the tree stage's hold repair adds 1,988 cells,
most of them at SRAM inputs.

* ``in5``: ``set_opt_config -spend_slack 1`` before global placement, so
  that placement and setup repair give slack beyond the target for area.
  The placement was 1,160 um2 smaller and the tree stage 9,481 um2, but
  global routing read -4.92 ns worst and -601.1 ns total after its repair,
  past the route gate of -5.0 and -500, and the run stopped there.
* ``in6``: global placement timing-driven with
  ``-keep_resize_below_overflow 0``, so that it weights nets but leaves
  the netlist alone and the later repairs do the buffering. The placement
  came out 13,301 um2 larger (the synthesized buffers stay), the tree
  stage 5,747 um2 smaller, and global routing read -6.12 ns and -687.5 ns
  after repair, past the gate. The run needed a local change to the repair
  ledger, which stopped on the ``scan_en`` port (a port's own pin has no
  net in the timer); that change is not in the flow.
* ``in7``: each SRAM's clock 0.60 ns ahead of its read captures' mean in
  place of 0.30, since the writes into the macros keep over 3 ns of setup
  slack, the read captures gain what the macro clock leads by, and the
  hold at the macro inputs gains too. The tree stage added 1,258 hold
  cells in place of 1,988, and the final layout had 2,126,555 um2 of
  standard cells (repair buffers 14,623 and 112,605 um2, hold buffers
  2,525 and 27,994 um2), 21,138 um2 below r11. But setup missed by
  0.339 ns (TNS -8.673 ns) at the clock gate of one cluster-store SRAM's
  input registers, clocked at 1.08 ns at the slow corner against a mean
  register arrival of 2.11 ns, whose enable is launched on a binner
  branch at 2.82 ns. Why the tree put that gate so early was not traced.
  Hold was +0.042 ns.

.. table:: Further attempts, against r11

   ======  =====================================  =================  ===============  ====================
   Run     Change                                 GR WNS / TNS (ns)  Final WNS, hold  Std. cells (um2)
                                                  after repair       (ns)
   ======  =====================================  =================  ===============  ====================
   r11     none (layout of in3)                   -4.20 / -239       +0.077, +0.054   2,147,693
   in5     ``-spend_slack 1``                     -4.92 / -601       stopped at the   tree stage -9,481
                                                                     route gate
   in6     placement leaves the netlist alone     -6.12 / -688       stopped at the   tree stage -5,747
                                                                     route gate
   in7     SRAM clock lead 0.60 ns                -2.34 / -280       -0.339, +0.042   2,126,555
   ======  =====================================  =================  ===============  ====================

5 What remains
==============

Run r11 failed the sign-off on slack and slew (record *Extraction and
limits against sign-off*), and the fixes added hold buffers: the release
layout, run r12, holds 2,161,045 um2 of standard cells, 61,045 um2 over
the goal of 2,100,000 um2, so the goal stays open. Most of the remainder
is in the 15,730 repair buffers (127,458 um2), which the timing-driven
placement adds and which the later stages need for setup, and in the
4,257 hold buffers (45,371 um2): 2,066 at SRAM inputs, which the macros'
own hold times of up to 0.41 ns require behind input registers that sit
at the macro pins, and 1,916 from the route stage's first hold round,
which pads ends that meet hold by less than 0.02 ns. The best figure
seen, 2,126,555 um2 in in7, misses setup at a clock gate whose early
arrival was not traced. Not run: an earlier SRAM clock with the tree's
clock gates held to the registers' mean, and a hold repair without
padding at narrow ends.
