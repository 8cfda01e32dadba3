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

These notes describe release 2.3. It keeps every link of an event, grants
neutral reads beside link updates that read nothing from the macros, and
holds the candidates of a frame in a charged and a neutral queue in the
formatter (interface specification, sections 6.3 to 6.5). Against release
2.2 it mends the arbiter's test for queued links of a bin, which missed
entries stored below the link queue's read index, so that a neutral could
leave early with a sum that missed them. Its outline,
macros, clocks, modes, port budgets, frame, latency, register map and pin
positions are those of releases 2.2, 2.1, 2.0 and 1.3, so the chip takes it in
their place without a change of its floorplan or pins (``make check-pins``
compares the LEF's 498 pins with release 1.3's). ``LINKS_DROPPED`` keeps
its address and reads 0. Figures in these notes name the run that gave
them, listed with the other runs under ``runs/``. Run pl59 is the release
2.3 layout and run r29 its whole sign-off with ``--record``; run mp59
measured the memory test run on that build. Figures named by runs pl57,
r27, pl40, r25, pl31, r23 and r24 are those of releases 2.2, 2.1 and 2.0,
which share its floorplan, grid and pins, and were not measured again for
release 2.3 where no 2.3 run is named. Runs ``r14`` and
``r13`` are the layouts of releases 1.3 and 1.2, and runs ``cl2`` and
``ho2`` the signed-off layout of release 1.0 and its hand-off build; their
figures are kept here for the outline, the reserved groups and the supply
straps, whose floorplan, pin, grid and macro stages are unchanged since
release 1.0.

2 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff`` from the
routed layout, and reads each one back with a check that fails the build
on a fault. ``make views`` copies the small views into ``views/`` and
lists the large ones there by size and SHA-256 in ``views/large_views.txt``.
``make check-views`` rebuilds the views and compares them with both.

.. table:: Views

   ===============================  =====================================  ===========================================
   File                             Content                                Read back by
   ===============================  =====================================  ===========================================
   ``pfl_linker.gds``               merged layout, cells and SRAMs         top cell, outline, every pin and label
                                    included, dates fixed                  against the abstract, nothing on TopMetal2
   ``pfl_linker.lef``               abstract with pins, obstructions and   size, class, every pin shape against the
                                    the reserved Metal5 groups open        DEF, edges and layers, supply pins, openings
   ``pfl_linker.def``               routed layout                          netlist and GDS checks, rule reports
   ``pfl_linker.v``                 layout netlist with scan, no fillers   instances against the DEF, eight chains
                                                                           traced from ``scan_out`` to ``scan_in``
   ``pfl_linker_power.v``           the same with supply connections       every supply pin on ``VDD`` or ``VSS``
   ``pfl_linker_CORNER.lib``        Liberty view, slow, typ and fast       20 ports timed through the view against
                                                                           the netlist and SPEF, within 5 ps
   ``pfl_linker_CORNER.spef``       parasitics, slow, typ and fast         annotation of every loaded net
   ``pfl_linker_func.sdc``,         constraints of both modes, readable    read at all three corners, references
   ``pfl_linker_shift.sdc``         without the sign-off helper            within 0.2% of the clock's tightest port
                                                                           budget of its mean arrival
   ``pfl_linker_scan_chains.txt``   chain order by position                traced through the netlist
   ===============================  =====================================  ===========================================

The views of release 1.3 are written by ``make eco1-handoff`` into
``build/eco1/handoff`` from the ECO layout, through the same rules and
read-back checks. ``make eco1-views`` copies the small ones into
``views/`` and lists the large ones in ``views/large_views.txt``, and
``make eco1-check-views`` compares a rebuild with them. The views of
release 1.2 stay under ``views/release-1.2/``, where ``make views`` copies
them. Release 1.3 adds the mapping table ``pfl_linker_eco1_map.csv``
beside the spare table (section 12).

The Liberty views are made one corner per session from the functional
SDC without its ``set_driving_cell`` lines, as the clock port's driver
would otherwise be counted into every arc. The SPEF of a corner is the
kit's extraction with its capacitance scaled by 1.12 at the slow corner
and by 0.88 at the fast one, as the sign-off reads it. The power netlist
is needed for the chip's LVS netlist, because the SRAMs' supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) join ``VDD`` and ``VSS`` only in the
layout and cannot be found by name.

3 Outline and pins
==================

The block is a 2,775.84 x 1,852.20 um rectangle with its origin at the
lower left corner. Signal pins lie on three edges, as listed in the table
below, and reach 0.72 um into the block. Every bus has bit 0 at its
lowest coordinate. Positions are pin centres, in um from the origin.

.. table:: Signal pins by edge (run ho2)

   =====  ======  =====================================  =====  ==================  ===============
   Edge   Layer   Ports                                  Pins   Position            Shape (um)
   =====  ======  =====================================  =====  ==================  ===============
   west   Metal3  ``trk_valid``, ``trk_start``,          131    y 470.82 to 978.60  0.72 x 0.20
                  ``trk_data``
   west   Metal3  ``clu_valid``, ``clu_start``,          131    y 982.38 to         0.72 x 0.20
                  ``clu_data``                                  1,490.16
   east   Metal3  ``cand_valid``, ``cand_last``,         131    y 472.92 to         0.72 x 0.20
                  ``cand_data``                                 1,488.06
   north  Metal4  ``apb_*``                              82     x 1,689.60 to       0.20 x 0.72
                                                                1,766.40
   north  Metal4  ``clk``, ``rst_n``, ``pclk``,          21     x 1,767.36 to       0.20 x 0.72
                  ``presetn``, ``test_mode``,                   1,787.52
                  ``scan_en``, ``scan_in``,
                  ``scan_out``
   =====  ======  =====================================  =====  ==================  ===============

The north pins stand at a pitch of 0.96 um in the order ``apb_paddr``,
``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_psel``,
``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``, ``clk``, ``rst_n``,
``pclk``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``. Every input is captured in a register at the edge, and every
output is driven from a register.

4 Routing layers
================

The block uses Metal1 to Metal5 for signals and Metal1, Metal4, Metal5 and
TopMetal1 for its grid. TopMetal2 is free over the whole block, and the
GDS check confirms that the block has no shape on it.

Metal5 runs horizontally, with tracks every 0.42 um from y = 0.42 um.
Tracks 64g to 64g + 15 form reserved group g, for g from 0 to 68. The
block has no metal on them, and the abstract leaves open one minimum
spacing (0.31 um from the track centre) beyond the outer tracks, so that
the chip can route a minimum wire on every reserved track. The groups are
given in the table below.

.. table:: Reserved Metal5 groups (run ho2)

   =======  ===================  ========================  ==================
   Group    First track y (um)   Last track y (um)         Open in the LEF
   =======  ===================  ========================  ==================
   g        0.42 + 26.88 g       6.72 + 26.88 g            0.11 + 26.88 g to
                                                           7.03 + 26.88 g
   0        0.42                 6.72                      0 to 7.03
   1        27.30                33.60                     26.99 to 33.91
   68       1,828.26             1,834.56                  1,827.95 to 1,834.87
   =======  ===================  ========================  ==================

Between the groups, Metal5 carries the block's signals and its supply
straps and is obstructed in the abstract.

5 Clocks and timing
===================

5.1 Insertion delay
-------------------

Port budgets are measured from the mean clock arrival at the block's
registers, which is the insertion delay of the table below. The table
gives the arrivals with an ideal edge at the clock port, as the Liberty
views take them. The spread is that of every rising-edge register of the
clock, with the SRAMs left out.

.. table:: Clock insertion delay (ns, run pl31)

   =======  ======  ===========  ===========
   Clock    Corner  Mean         Spread
   =======  ======  ===========  ===========
   clk      slow    2.348        0.321
   clk      typ     1.514        0.287
   clk      fast    1.035        0.252
   pclk     slow    2.475        0.010
   pclk     typ     1.549        0.010
   pclk     fast    1.044        0.014
   =======  ======  ===========  ===========

The figures are written by ``make handoff`` (``insertion_CORNER.txt``).
The spread of ``clk`` is wider than in release 1.0 (0.273 ns at the slow
corner), since the registers behind the 166 clock gates hang on branches
of their own below each gate. The ``pclk`` tree is lengthened at its root
towards the ``clk`` tree's mean, as in scan shift both ports are driven
from one tester clock, and ends 0.127 ns after it at the slow corner.
Against the first release 2.0 layout (run pl27: 2.064 ns mean, 0.540 ns
spread at the slow corner), the ``clk`` tree is 0.284 ns later and its
spread 0.219 ns narrower; the port budgets are met from the new mean at
the sign-off (run r24). The Liberty views
carry the tree as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on ``clk`` and ``pclk``.

5.2 Port budgets
----------------

The chip must meet the budgets in the table below.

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
synchronizers.

5.3 Constraints and Liberty views
---------------------------------

The hand-off SDCs are the block's own, with the sign-off helper replaced by
the register whose clock arrival lies nearest the mean at all three
corners, so that any OpenSTA-based tool reads them on the block's netlist
and SPEF. The references are
``u_window.cluster[143]$_DFF_P_/CLK`` for ``clk`` and
``u_apb_if.apb_prdata[25]$_DFFE_PP0P_/CLK`` for ``pclk``, at most 1.2 ps
and 5.4 ps from the mean (run r13). They are chosen again for every
layout.

The Liberty views describe the functional mode only. ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0 there and have no arcs, so the
scan ports are timed at the chip from the shift SDC on the netlist and
SPEF. The views' setup and hold arcs already hold the block's 5% derates,
while its clock-to-output arcs have none, so the chip's cell derate applies
to them as to any cell. Timed that way through the view, 40 sampled port
timings gave the netlist's figures within 3.7 ps at every corner (run
r12). The SPEF and the views are extracted with the technology LEF's
resistances, as the sign-off extracts.

6 Power
=======

The block's supply pins are its TopMetal1 straps, listed in the table
below. They run north to south over the whole core.

.. table:: Supply straps on TopMetal1 (run ho2)

   =====  ======  ===========  ===============================  ====================
   Net    Straps  Width (um)   Centres x (um)                   Extent y (um)
   =====  ======  ===========  ===============================  ====================
   VDD    53      6.0          30.08 + 52.48 k, k = 0 to 52     11.12 to 1,841.08
   VSS    52      6.0          56.32 + 52.48 k, k = 0 to 51     11.12 to 1,841.08
   =====  ======  ===========  ===============================  ====================

The chip's TopMetal2 grid must cross the block and connect by TopVia2 to
every VDD and every VSS strap, since the block's grid below TopMetal1 is
not sized to carry current between straps. The block dissipates 66.423
mW on the sustained workload (run r29; 65.692 mW in release 2.2, run
r27), 55 mA at 1.2 V. A memory test run draws 93.858 mW (run mp59 with
the memory test configuration, ``make mbist-power``; 91.164 mW in
release 2.0, 43.05 mW of it in the SRAMs, which are read or written in
every cycle, run mp31). The run lasts
33 us, and the chip's supply must carry it while the block runs no event.

The static drop budget is 3% of the supply (36 mV) from the chip's supply
to any cell in the block. The block takes 1% (12 mV) of it, from its
TopMetal1 straps down to the cells, and the chip the remaining 2% (24 mV),
from its pads to the TopVia2 connections on the straps. The block measured
0.158% on VSS and 0.070% on VDD on the workload (run r29) and 0.133% on VSS
and 0.118% on VDD during a memory test run (run mp59), with its straps held at the supply
along their whole length. The drop along a strap between two of the chip's
connections falls in the block's share, and it has not been measured.

7 Resets and register access
============================

``rst_n`` resets the core domain and ``presetn`` the APB side, each
asserted asynchronously and released through a two-stage synchronizer of
its own clock. When ``rst_n`` rises in pin cycle r, inputs are taken again
from pin cycle r + 2. ``cand_valid`` and ``cand_last`` stay 0 from the
reset until the first frame of a new event, and the first start after the
reset is accepted whatever came before it.

After a core reset the core raises a reset flag, which the APB side must
see and acknowledge before the core takes a request. This takes two
synchronizer crossings. The first access after each kind of reset is made
as listed in the table below.

.. table:: First APB access after a reset

   ====================  ==========================================================
   Reset                 First access
   ====================  ==========================================================
   both, at power-on     at least 40 ``clk`` cycles after the later of the two
                         releases
   ``rst_n`` alone       at least 40 ``clk`` cycles after ``rst_n`` rises. An
                         access started earlier may end with ``apb_pslverr``; it
                         then has no effect and must be repeated
   ``presetn`` alone     at any time. An access started while ``presetn`` is low
                         waits and completes normally after the release
   ====================  ==========================================================

A core reset clears every configuration register, programmed, committed
and active, so the configuration must be written and committed again
before the next event. A reset of the APB side alone leaves the core
running with its configuration.

From release 1.3 on, status counter 7 (address 0x11C), which read 0 up to
release 1.2, is ``BANK_CONFLICTS`` (interface specification, sections 6.3
and 8.3). It counts the cycles in which both lanes bring a link to one
accumulator bank for two different clusters, two ``clk`` cycles after the
link, saturates at 0xFFFF and is cleared by ``COUNTER_CLEAR`` and by a core
reset like the other counters. It is read-only, and a write to it ends
with ``apb_pslverr`` as before. Software that treated slot 7 as reserved
and expected 0 must be changed.

8 Events and the candidate frame
================================

An event starts in the cycle in which ``trk_start`` and ``clu_start`` are
both 1, at least 128 cycles after the last accepted start, and occupies
that cycle and the 63 after it. The candidates of an event leave in a
frame of 128 cycles that ends exactly 224 cycles after the event's first
input word, with ``cand_last`` high in that last cycle. The latency is
fixed and does not depend on the event's content. Which candidates an
event can lose, and when ``NEUTRALS_DROPPED`` counts them, is given in the
interface specification, sections 6.4 to 6.6: in the reference model a
random full event loses 0.20 neutrals on average without links and 0.26
with links (runs cap6 and cap7). Most of these losses are set by the
sweep's timing: in those events fewer candidates can have reached the
formatter than the frame has slots (verification plan, section 6.3).

The correlator has two linkers. With two match lanes a linker takes one
event every 128 cycles, so the correlator sends its events alternately to
the two, each linker receiving every second event and the pair one event
every 64 cycles. Each linker's frames then keep the offset of its starts.
A start marker less than 128 cycles after a linker's last accepted start
is ignored and counted in ``START_IGNORED``.

9 Test
======

9.1 Scan
--------

The block has full scan in eight chains, ``scan_in[i]`` to
``scan_out[i]``, each ending in its own output buffer. In shift,
``scan_en`` and ``test_mode`` are 1, and ``clk`` and ``pclk`` must be
driven in phase from one tester clock at 25 MHz. ``test_mode`` also takes
both resets straight from their pins and holds every clock gate open. In
functional mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_in``
is then ignored. The chains are listed in the table below.

.. table:: Scan chains (run pl31)

   ======  ==============  ==================================================
   Chain   Flip-flops      Content
   ======  ==============  ==================================================
   0 to 2  2,202 each      ``clk`` flip-flops
   3       2,202           121 ``pclk`` flip-flops, the lockup latch
                           (``sg13g2_dllrq_1``), then 2,081 ``clk``
                           flip-flops
   4 to 6  2,202 each      ``clk`` flip-flops
   7       2,199           ``clk`` flip-flops
   ======  ==============  ==================================================

The chains hold the 111 spare flip-flops among the others.

The lockup latch is transparent while ``pclk`` is low, so it holds the
last ``pclk`` bit for half a cycle and adds no shift stage. A full load
takes 2,202 shift cycles, 88.1 us at 25 MHz. Within each chain the
``clk`` flip-flops follow the leaf clock buffers of the tree. The order of every chain is
in ``pfl_linker_scan_chains.txt``. Only the shift mode is timed and signed
off; capture at speed is not.

Every chain ends on a register with the core reset, so ``scan_out`` is
known from reset on (``make layout-reset-sim``, runs r21 and r23).

9.2 Memory test
---------------

The 14 SRAMs are tested at speed by a built-in March C- run, started and
read over APB with the functional clocks, ``scan_en`` and ``test_mode``
at 0. The chip's test controller runs it in the steps below.

1. Hold the event inputs idle, or make sure that no event start has been
   accepted in the last 224 ``clk`` cycles.
2. Write 0x0000_0001 to ``MBIST_CTRL`` (0x0C0). The write completes with
   ``apb_pslverr`` and no effect while an event is in flight or a run is
   busy, and is then repeated.
3. Read ``MBIST_STATUS`` (0x0C4) until bit 16 (done) is 1. A run takes
   5,131 ``clk`` cycles, 33.1 us at 155 MHz, from the cycle in which the
   write reaches the core.
4. Bits 13:0 must read 0. A 1 marks the macro given in the table below.
5. Write 0x0000_0003 and wait for done again. Bits 13:0 must now read
   0x3FFF: with the expected data inverted, a good die reports every macro
   failing, which shows that each compare and fail path works.

.. table:: Fail bits and covered bits

   ====  ============================================  =============  ============================
   Bits  SRAM instance                                 Bit            Covered data bits
   ====  ============================================  =============  ============================
   0-3   ``u_track_store.g_parity[p].g_half[h]``       2p + h         37:0 and 51:48 of 64 (42)
   4-11  ``u_cluster_store.g_parity[p].g_bank[b]``     4 + 4p + b     37:0 of 64 (38)
   12    ``g_bank[0].u_acc_bank``                      --             31:0 of 32
   13    ``g_bank[1].u_acc_bank``                      --             31:0 of 32
   ====  ============================================  =============  ============================

Every bit of every word is written, with a solid and a checkerboard
background, but only the bits that the function reads are compared. A
fault in the other 22 bits of a track word or 26 of a cluster word cannot
change a candidate and is not reported. The address decoders and the
input registers, their hold buffers and the read captures are tested at
the functional clock on the way.

During a run the candidate stream is idle, start markers are ignored and
counted in ``START_IGNORED``, and valid items in ``STRAY_ITEMS``. A core
reset stops a run and clears the status, and a reset of the APB side alone
leaves it running. After done, the next event is processed as after a
reset. The block draws 93.858 mW during a run (run mp59), against
66.423 mW on the functional workload, with a static drop of 0.133% (VSS).
The macros' own BIST pins stay tied inactive and are not brought out.

10 Physical verification
========================

The sign-off ran the kit's DRC deck without its extra rules, which take
over two hours on one core at this die size. DRC found no marker and LVS
found every pin on its net (run r24). On the release 2.0 GDS (``make
drc-extra`` on the rebuild r23, run xd5, 9,651 s) and on the layouts of
releases 1.0 to 1.3 (runs xd0, xd2, xd3 and xd4) the extra rules found the
same 12,294 markers: 12,288 of
``metal1_pin_Offgrid`` inside the kit's single-port SRAM macros and 6 of
``M2.c1`` inside the kit's cell ``RM_IHPSG13_2P_ROWDEC6`` of the two-port
SRAMs, and none in the block's own wiring. The chip's DRC must waive or
answer those inside the kit's macros.

The hand-off GDS has fixed dates in its library and cell headers, so that
it changes only with the layout. Apart from those dates it is the layout
flow's GDS record for record (run ho2).

Release 2.0 is a new layout, so every mask layer differs from release
1.3's. Only the outline and the pins are kept.

11 Rule reports
===============

Two scripts judge the block's own manufacturability rules from a routed
DEF alone. Both run in OpenROAD and read the platform's technology and
cell LEFs under ``$FLOW_HOME`` and the three SRAM LEFs under
``$PDK_ROOT``. Each prints its table and ends with a ``PASS`` or ``FAIL``
line. Both ran on the hand-off DEF of release 1.1 alone with an empty
``LAYOUT_DIR`` (run r12), for example::

   REPORT_DEF=build/handoff/pfl_linker.def LAYOUT_DIR=/tmp/rules \
     openroad -no_init -exit scripts/report_reserved_tracks.tcl

11.1 Clock-trunk report
-----------------------

``scripts/report_clock_trunks.tcl`` reports the clock-trunk wire by layer
and checks the trunk rule. Its inputs are listed in the table below.

.. table:: Inputs of the clock-trunk report

   ===================  ============================================================
   Variable             Use
   ===================  ============================================================
   ``REPORT_DEF``       routed DEF, by default ``$LAYOUT_DIR/6_final.def``
   ``LAYOUT_DIR``       folder of the default DEF and of ``clock_trunks.txt``,
                        which, where it exists, is cross-checked against the traced
                        trunks
   ``REPORT_OFF_RULE``  optional file that receives every off-rule shape, one a line
   ===================  ============================================================

Clock nets are traced from ``clk`` and ``pclk`` through buffers,
inverters, delay cells and clock gates. A net is a leaf when every load is
a register or macro clock pin, and every other clock net is a trunk. The
report gives, for each layer, the trunk wire, the part of it accepted as
pin access and the part off the rule. It counts the vias off the rule,
the wiring groups off the rule by reason, the trunk nets without a
double-spacing rule on Metal4 and Metal5, and the unrouted trunk nets.

Pin access is the wiring of a trunk net below Metal4 that forms one path
from one pin of the net to the one via that takes the net onto Metal4 or
Metal5. The path has no branch or loop, touches no other pin, ends on its
pin and is at most 2.70 um long on Metal1 to Metal3, three Metal4 tracks
plus three Metal3 tracks as the technology LEF gives them. A pin has at
most one such path. All other trunk wiring below Metal4, and any above
Metal5, is off the rule.

The report exits 0 when nothing is off the rule, every trunk has double
spacing and every trunk is routed. It exits 1 with its ``FAIL`` line on
any of these, and also when the DEF cannot be read, a clock port is
missing, no trunk net is found or no trunk wiring is routed. On the
final DEF of release 1.2 (runs c4 and r13) it passed, with 894 trunk nets
on Metal4 and Metal5 apart from pin access. On the first release 2.0
layout (runs pl27 and ci20) it failed with 1,173 trunk nets, three of
which ran 43.04 um on Metal2 with 12 vias in the strip between cluster
store 1/3 and the east die edge. Since the channel of cluster bank 3 is
kept for its wrappers during placement (specification section 11.6), it
passes on release 2.0 with 1,072 trunk nets (runs pl31 and r23).

11.2 Reserved-track report
--------------------------

``scripts/report_reserved_tracks.tcl`` finds every Metal5 shape on a
reserved group. It takes ``REPORT_DEF``, by default
``$LAYOUT_DIR/6_final.def``. The groups are taken from the DEF's Metal5
tracks as in section 4, each with a band from half a wire width below its
first track to half a width above its last. A shape is on a group when
its extent across the tracks overlaps the band by more than zero, and a
shape that only touches the band's edge is clear. Signal wires, patches,
via pads, special wires and their vias, block pins, instance pins and
fill all count.

The report exits 0 when no shape lies on a group. It exits 1 with its
``FAIL`` line when one does, and also when the DEF is missing, has no
Metal5 tracks or no routed net, or names a via that is not defined. On
the final DEF of release 2.0 (runs r21 and r23) it passed, with no Metal5 shape
on the 69 groups.

12 Spare cells
==============

The block holds 85 groups of spare cells for metal-only ECOs (run pl31): 67
general groups on a 205 um grid over the standard-cell area, and 18 groups
at the units where late changes are most likely, which hold the cells of
two 16-bit saturating status counters with their read path. The recipes,
places and their derivation are given in the implementation
specification, section 6.1. Every spare is named
``spare_<group>_<cell>_<index>``, has its inputs on shared tie cells and
its outputs open. Spare flip-flops (``sg13g2_sdfrbpq_1``) are clocked from
``clk``, stitched into the chains and never at a chain's end, with the
data tied low and the reset tied high. With the 111 spare flip-flops the
chains hold 2,199 to 2,202 flip-flops (chain 3 also holds the lockup
latch), and a full load takes 2,202 shift cycles (run pl31).

``make handoff`` copies the spare table ``pfl_linker_spares.csv`` beside
the views. It is written from the final database, and its first line names
the step that wrote it. Its columns are listed in the table below.

.. table:: Columns of the spare table

   ==========  ================================================================
   Column      Content
   ==========  ================================================================
   ``name``    instance name, as in the DEF and the netlists
   ``kind``    master without library prefix and drive (``nand2``, ``sdfrbpq``)
   ``master``  master cell
   ``x_um``    lower-left corner of the cell, in um from the block's origin
   ``y_um``    likewise
   ``group``   group name, a place and a number (``grid12``, ``counter3``)
   ``used``    1 for a spare that an ECO connects, else 0 (all 0 in release 2.0)
   ==========  ================================================================

Release 2.0 places the pool again, at release 1.2's size and scheme, and
every spare is unused. Release 1.3 also handed off a mapping table of the
spares that ECO 1 connected (``views/release-1.3``); its counter is now
part of the RTL. A further status counter takes the cells of two counter
groups and a readout group (specification, section 6.1), and it needs a
new address.

An ECO takes the spares of the group nearest the change. A spare gate
carries a dont-touch flag in the layout database, which the ECO clears on
the cells it uses. Each input that is used is taken off its tie net and
joined to its new net, and the output is joined to its loads. The ties
stay, as they may drive other spares. A spare flip-flop keeps its clock,
scan input and scan enable: its data input and output are joined to the
new logic and its reset to the synchronized ``rst_n`` net, and the
chain order in ``pfl_linker_scan_chains.txt`` stays valid. The flow of
such a change is the one of the layout's own ECO stage: incremental global
route, the new connections, the old wires of every touched net removed,
and detailed routing. A register of the ``pclk`` domain cannot be built
from a spare without new stitching, since its chain would then change
clock without a lockup latch.

13 Known weaknesses
===================

The weaknesses known at hand-off are listed in the table below.

.. table:: Known weaknesses

   ====================================  ==================================================  =========
   Item                                  Figure                                              Run
   ====================================  ==================================================  =========
   setup margin, slow corner             +0.045 ns                                           r29
   hold margin, fast corner              +0.050 ns                                           r29
   neutrals of full events               random full events lose 0.20 neutrals an event      cap6, r29
                                         unlinked and 0.26 linked; the capacity bench 44 of
                                         1,792; 17 in a uniform event with every link on
                                         bank 0's clusters, 42 where links fall on bank 0
                                         two a cycle; 3 to 4 where bins alternate between
                                         many and few clusters
   memory test coverage                  only the bits that the function reads are compared  pl31
                                         (42 of 64, 38 of 64, 32 of 32); the checkerboard
                                         is logical, not physical
   memory test power                     93.858 mW in a run, above the workload's goal       mp59
                                         of 84.0 mW, which bounds the workload alone
   fault bench                           bench's SRAM models, on the RTL and on the routed   lfb4
                                         netlist with timing off; no timed gate-level run
   extra DRC rules                       12,294 markers inside the kit's SRAMs, none in the  xd5
                                         block's wiring; outside the sign-off and CI; not
                                         run on 2.1 to 2.3
   capture at speed                      not timed or signed off, shift only                 --
   drop along the TopMetal1 straps       not measured with the chip's connections            --
   Liberty views                         functional mode only, scan ports without arcs       r23
   timing-arcs check                     compares 40 sampled port timings only               r23
   netlist check                         compares instances and masters with the DEF, not    r23
                                         their connections
   hold buffers                          3,070, most at SRAM inputs                          pl59
   cell-area goal                        2,453,784 um2 against 2,100,000, open, 22,500 um2   r29
                                         of it spare cells
   spare flip-flops                      ``clk`` registers only; a ``pclk`` register needs   pl31
                                         new stitching
   trunk stage                           twelve rounds of reroute before the trunk report    pl59
                                         passed, of at most 12
   slow Liberty view                     ``cand_valid[0]`` 6.3 ps later than the netlist,    pl59
                                         over the hand-off check's 5 ps, pessimistic
   ====================================  ==================================================  =========
