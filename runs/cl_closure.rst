.. ===========================================================================
.. cl_closure.rst : clock trunks, band channels and placed size
.. ===========================================================================

==========================================
Closure of clock trunks, channels and size
==========================================

Run ``cl1`` is the layout of commit fcd676d. A rebuild from a clean
checkout gave the same DEF (equal SHA-256), and the whole sign-off ran on
it. Runs ``ch1`` and ``ch2`` were attempts on the band channels that lost
and were undone. Run ``cl2`` (commit ec76c38) is ``cl1`` with an ECO stage
on the routed database, and ``cl2a`` was an attempt in the tree stage that
lost and was undone. Run ``so3`` (commit dc6417e) was rebuilt at the same
thread count for the trunk figures below and gave the same trunk report as
before.

1 Clock trunks
==============

The trunk report of ``so3`` failed by 30.60 um and 34 vias in the ten
wiring groups listed in the table below. Levels count from the tree's root
buffer (0), and ``pclk_delay`` nets belong to the buffer chain that
lengthens the ``pclk`` tree at its root.

.. table:: Off-rule wiring groups of run so3

   ==========================  =====  =======================  ===========  ========================  ===================================
   Net                         Level  Layer                    Length (um)  Place (um)                Cause
   ==========================  =====  =======================  ===========  ========================  ===================================
   clknet_0__001075_           0      Metal3, 2 vias           2.49         (879.0, 430.5)            jog beside a VDD strap, no pin
   clknet_0__001115_           0      Metal3                   4.75         (898.1, 486.8)            root pin under a Metal4 strap
   clknet_5_1__f__001122_      5      Metal2 0.84, Metal3      3.21         (918.9, 590.9)            leaf-buffer pin under a strap
   clknet_5_8__f__001127_      5      Metal2 0.84, Metal3      2.02         (1606.9, 1146.2)          leaf-buffer pin beside a strap
   clknet_8_75__f_clk          8      Metal2 0.84, Metal3      1.89         (1181.8, 1040.3)          leaf-buffer pin beside a strap
   clknet_leaf_15_clk          leaf   Metal3                   2.77         (272.7, 1305.8)           clock-gate pin under a strap
   clknet_5_27__f__001126_     5      Metal3                   1.44         (2164.8, 678.3)           abutting tree buffers joined
   pclk_delay30904             chain  Metal3                   1.44         (1765.4, 1839.2)          abutting chain buffers joined
   pclk_delay30905             chain  Metal3                   1.44         (1767.8, 1839.2)          abutting chain buffers joined
   pclk_delay30907             chain  Metal3                   1.44         (1768.3, 1835.0)          abutting chain buffers joined
   ==========================  =====  =======================  ===========  ========================  ===================================

Two causes account for all ten. Six pins stood under or beside a Metal4
strap (1.2 um wide, 50.4 um pitch), where no via stack could reach Metal4,
so the router ran Metal3 to the next free track. Four nets joined abutting
buffers, which the router links on Metal3 without leaving it. The tree
stage now places every tree cell at least 1.5 um clear of the straps, two
sites apart, and moves a load within 8 um of its driver a row away. A
reroute stage after detailed routing blocks any remaining off-rule wire
and routes its nets again. In ``cl1``, one group of 3.41 um was left
after detailed routing and cleared in the first round, as shown by the
stage's log lines below.

.. code-block:: text

   trunks: round1: FAIL clock trunks: 3.41 um and 3 vias off Metal4/Metal5 in 1 groups
   trunks: round2: PASS clock trunks: 801 nets on Metal4/Metal5 apart from pin access
   PASS clock trunks: 801 nets on Metal4/Metal5 apart from pin access, all with double spacing

The report now prints the wire that it accepts as pin access, as listed
in the table below. The longest path in ``cl1`` is 2.04 um, below the
2.70 um bound.

.. table:: Accepted pin access

   ======  =====  ===========  =================
   Run     Paths  Total (um)   Longest path (um)
   ======  =====  ===========  =================
   so3     4,240  988.59       2.67
   cl1     4,253  816.58       2.04
   ======  =====  ===========  =================

2 Band channels
===============

The cell report counted the channels' content, as listed in the table
below (``cl1``). About 70% of the cells there are neither wrapper
registers nor hold or repair buffers: lane 0 and the track store in the
south band, the cluster store, lane 1 and the cluster binner in the north
band.

.. table:: Band channels in run cl1

   ===============================  ==========  ==================  ==========
   Item                             South band  Accumulator island  North band
   ===============================  ==========  ==================  ==========
   cells                            10,735      2,992               12,582
   not wrapper, hold or repair      7,493       2,308               9,105
   density (% of row area)          73.8        74.3                73.6
   largest units                    lane 0      lane 1 1,650        cluster store
                                    5,321                           5,070
   ===============================  ==========  ==================  ==========

Two attempts kept the channels to the specification's content. In ``ch1``
the wrapper cells were held fixed and soft blockages covered the seven
channels. Placement read -3.57 ns before repair, and the global route
failed with overflow (1,467 nets across the south band's edge for 1,792
tracks, 14.01 m of wire). In ``ch2`` only the lane cells (1,064) were sent
out of the channels. Placement read -2.15 ns, the tree stage -0.226 ns,
and the global route failed with overflow (15.8% of the die above
capacity, 154% at the north gap, 13.69 m). Both were undone, and the
specification now lets the placer use the channels, with these figures as
the reason.

The worst global-route paths of the committed flow ran from lane 1
registers driving 0.42 pF with 1.05 ns of slew, and from cluster-store
address and data registers behind buffers that drive long detours round a
macro column. These are slew and load faults of the global routes, so the
route stage now runs plain ``repair_design`` with an incremental reroute
before detailed routing. Setup repair at that point made it worse
(-1.74 ns, -120 ns total) and was left out. The figures are listed in the
table below.

.. table:: Global route in the slow corner

   ======  ================  ================  ========  ==========  ===========
   Run     Worst (ns)        Total (ns)        Overflow  Wire (m)    Final (ns)
   ======  ================  ================  ========  ==========  ===========
   so3     -0.840            -9.385            0         --          +0.021
   cl1     -0.826, -0.633    -19.208, -3.462   0         11.26       -0.036
   ======  ================  ================  ========  ==========  ===========

In ``cl1`` the two figures are before and after that repair. The route gate
now stops at -0.75 ns worst and -10 ns total. The final slack is the
sign-off's, at two cluster-store read captures of bank 1, where the flow's
own extraction reads +0.009 ns. It stays in the pending list.

3 Placed size
=============

The cell report of ``cl1`` counts the placed cells by class, as listed in
the table below.

.. table:: Placed cells by class, run cl1

   ===================  =======  ============  ===========  =========
   Class                Cells    Area (um2)    Synthesized  By layout
   ===================  =======  ============  ===========  =========
   logic                87,260   829,774       85,681       1,579
   scan flip-flops      16,942   1,077,139     16,942       0
   clock gates          99       3,054         99           0
   tie cells            2,555    18,543        2            2,553
   port buffers         491      5,213         0            491
   repair buffers       16,124   120,293       0            16,124
   hold buffers         3,167    35,590        0            3,167
   clock tree           3,355    58,908        0            3,355
   scan-enable buffers  2,867    19,120        0            2,867
   antenna cells        1        5             0            1
   lockup latch         1        29            0            1
   total                132,862  2,167,667     102,724      30,138
   ===================  =======  ============  ===========  =========

The hold buffers end at SRAM inputs (2,029), at scan inputs only (527), at
data pins (508), at both data and scan inputs (60), at ports (27) and
elsewhere (16). The tie cells are one for each tied SRAM pin, added by the
layout's repair to keep tie wires short, and 2,550 of them stand in the
channels.

The 527 hold buffers on scan paths alone were traced by
``make report-scan-hold`` (``scripts/report_scan_hold.tcl``) on the layout
of run ``rel1``, the clean rebuild of commit 12774b1, whose DEF equals that
of ``cl2`` by SHA-256. The report reads the final database with the
sign-off's extraction and times the shift mode at the fast corner. Its
figures are listed in the table below.

.. table:: Scan-only hold buffers, run rel1 (layout of cl2)

   ==============================================  ===================================
   Item                                            Figure
   ==============================================  ===================================
   scan links with hold buffers on them alone      447 (527 buffers), of 16,777
   launched by a register of ``clk``               441
   launched by a port or a repair buffer           6
   launch and capture more than 100 um apart       2 (most 8 to 40 um)
   launch and capture on one leaf buffer           0 (6,905 such links, none held)
   tree cells below the one that both share        5 or more: 396; 3 to 4: 40; 1 to 2: 5
   capture late less launch early clock            0.10 to 0.15 ns: 366; 0.15 to 0.25 ns:
                                                   74; 0.25 ns or more: 1
   hold slack with the buffers                     +0.089 to +0.233 ns, median +0.124
   hold slack without them (estimate)              -0.044 to +0.097 ns, median +0.074;
                                                   11 of 441 below 0
   ==============================================  ===================================

Neither chain order by distance nor the lockup latch is the cause: the
linked registers stand close together and all 441 lie in one clock. Two
causes remain. First, every held link joins registers on different
branches of the tree, most of them five or more levels apart, where the
early and late arrivals of the uncommon clock path open the hold window
by 0.10 to 0.25 ns. Second, the route stage's hold repair pads endpoints
that meet hold only narrowly, for coupling and variation: by the estimate
above (slack now less the delay from the launch's output to the scan
input), 430 of the 441 links would meet hold at the sign-off's extraction
without their buffers, and some carry five buffers (0.197 ns) where one
would do. The router's log lines are in the tools' notes.

Neither cause was changed in this release. Removing the padding would
take away the margin on which the sign-off's hold slack of +0.036 ns
rests, and stitching the chains by leaf buffer after the tree would
change the layout that was signed off. The estimate does not replace a
timing run without the buffers. The buffers take 3,865 um2, 0.18% of the
cell area, and the item stays a listed weakness.

4 SRAM read captures
====================

In ``cl1`` the sign-off missed setup by 0.036 ns at two read captures of
cluster-store bank 1, parity 0. The path is listed below, from the
sign-off's report. The macro's own clock buffer (``sg13g2_buf_4``) drives
151 fF of wire to ``A_CLK``, so its delay is 0.330 ns and the clock pin
sees 0.358 ns of slew.

.. code-block:: text

   clkbuf_6_2_0_clk/X (sg13g2_buf_16)                        1.4354
   u_cluster_store_..._u_macro_clock31348/X (sg13g2_buf_4)   1.7654
   u_cluster_store...g_bank[1]...u_macro/A_CLK                1.8154
   u_cluster_store...g_bank[1]...u_macro/A_DOUT[19]           7.4133
   u_cluster_store...g_bank[1].u_sram.rdata[19]$_DFF_P_/D     7.8374
   library setup time                                        -0.4488
   slack (VIOLATED)                                          -0.0357

The tree stage aims each macro's clock pin 0.30 ns ahead of the mean of
its read captures. It set this pin 0.084 ns later than its aim (a lead of
0.216 ns), because the tree nets that arrive early enough stand more than
425 um from this north-band macro. Over the 14 macros the lead ran from
0.128 to 0.381 ns at the tree stage.

In ``cl2a`` the tree stage preferred a feed net that leaves the pin no
later than its aim, over ten candidate nets instead of six. Eleven macros
moved, but the three that were late stayed late, as no net within 450 um
was early enough. The layout after the tree changed, and the global route
failed the route gate on its total (-0.708 and -15.803 ns before the
repair, -0.512 and -10.863 ns after it, limit -10 ns) at lane 1 distance
units. The change was undone.

In ``cl2`` a stage on the routed database (``flow/eco.tcl``, stage
``6_2_eco``) extracts the wires as the flow's repairs do, and gives every
SRAM whose read captures keep less than 0.10 ns a stronger clock buffer,
taking the size with the best read slack whose hold at the macro's inputs
and captures stays positive. The wires stay as routed, the three cells
are legalized and the router reconnects them. The margin covers the
difference between the flow's extraction and the sign-off's, which read
this path 0.045 ns worse than the flow in ``cl1`` (and the accumulator
bank 0 captures 0.086 ns better). The stage takes 30 s. Its figures are
listed in the table below, on the flow's extraction.

.. table:: Read-capture setup slack by SRAM, flow extraction (ns)

   ===============================  ========  ============  ======  ======
   SRAM                             Buffer    New buffer    cl1     cl2
   ===============================  ========  ============  ======  ======
   accumulator bank 0               buf_4     buf_16        0.082   0.226
   accumulator bank 1               buf_4     --            0.133   0.113
   cluster store parity 0 bank 1    buf_4     buf_16        0.009   0.224
   cluster store parity 1 bank 1    buf_4     buf_16        0.064   0.243
   ===============================  ========  ============  ======  ======

Accumulator bank 1 lost 0.020 ns because its buffer shares a feed net with
that of bank 0, whose larger input loads it. The other ten macros kept
0.147 ns or more. Hold at the macros' inputs improved with the earlier
clock pins (0.143 to 0.216 ns at cluster-store parity 0 bank 1). The trunk
stage after the ECO found the same single group of 3.41 um as in ``cl1``
and cleared it in its first round.

The whole sign-off ran once on ``cl2``, built in a clean worktree of
commit ec76c38, with ``--record``, and ended in SIGNOFF PASS (30 checks
passed, ``runs/signoff.csv`` written). Its figures against ``cl1`` are
listed in the table below, and its report lines and worst paths are in
``runs/cl2_signoff.txt``.

.. table:: Whole sign-off, runs cl1 and cl2

   ===============================  ==============  ==============
   Figure                           cl1             cl2
   ===============================  ==============  ==============
   setup, func, slow (ns)           -0.036          +0.143
   worst setup endpoint             cs p0 bank 1    cs p0 bank 0
                                    rdata[19]       rdata[28]
   hold, fast, both modes (ns)      +0.036          +0.036
   setup, shift, slow (ns)          +17.92          +17.94
   static drop (%)                  0.166           0.166
   power on the workload (mW)       93.31           93.37
   cell area (um2)                  2,167,667       2,167,760
   wire (m)                         8.62            8.62
   DRC markers, LVS items           0, 12 of 12     0, 12 of 12
   verdict                          FAIL (slack)    PASS
   ===============================  ==============  ==============

Both rule reports passed on ``cl2`` (801 trunk nets, 817.51 um of pin
access in 4,253 paths, the longest 2.04 um; no Metal5 shape on the 69
reserved groups), and the six committed views equalled the rebuilt ones.

5 What was not done
===================

The scan-path hold buffers (traced in section 3) and a sharing of tie
cells were not changed.
The placement of read captures far from their SRAM's pins (322 fF on the
worst read path of ``cl1``) was not changed, since the ECO gave the read
paths 0.143 ns or more.
