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

These notes describe release 3.0. Its link pass takes the tracks of an
event in their order of arrival, two a cycle, and each match lane adds its
links into an accumulator bank of its own. One neutral pass of fixed
timing then decides every cluster from its final sum (interface
specification, sections 6.3 to 6.5). No time of the schedule depends on
the event's contents, and every event of up to 128 tracks and 128 clusters
keeps every neutral (interface specification, section 6.7). The frame,
latency, event interval, register map and ports are those of release 2.3.
Status counters 5 (``LINKS_DROPPED``) and 7 (``BANK_CONFLICTS``) never
count, and ``NEUTRALS_DROPPED`` never counts for an event within those
limits.

The outline of release 3.0 is 3,023.04 x 2,018.52 um, sized for 58%
starting utilization of the frozen 3.0 netlist (implementation
specification, section 6). Every coordinate in these notes therefore
differs from release 2.3, among them the pin positions, the reserved
Metal5 groups, the supply straps, the spare places and the insertion
delays. The pins stay on the same edges, in the same order and by the same
rules, but the chip's floorplan must take the new outline and positions.

Figures in these notes name the run that gave them. Run pl65 is the
release 3.0 layout, and its hand-off views are written from it. Run r33
is the whole sign-off of that layout. Run pl65 differs from pl64 in the
route of one net, so the figures of pl64 that no wire changes (pins,
tracks, straps, chains, spares) stand for pl65.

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

Every read-back check passed on the views of run pl64, with the results
in the table below. ``make views`` puts the release 3.0 views in place of
those of release 2.3 in ``views/``.

.. table:: Read-back checks (run pl65)

   ===============  ===========================================================
   Check            Result
   ===============  ===========================================================
   abstract         498 pins as in the DEF, 496 of them signal pins, 57 VDD
                    and 57 VSS straps, the 76 reserved groups open
   GDS              top cell with 516 cells, outline 3,023.04 x 2,018.52 um,
                    498 pins and labels
   netlists         162,078 instances (197,548 fillers left out), 22,488 scan
                    flip-flops in eight traced chains
   timing views     read back at every corner, 40 port timings within 1.9 ps
                    (slow), 1.1 ps (typ) and 0.7 ps (fast)
   SDCs             both modes read at every corner, references at most 0.5 ps
                    from the mean
   ===============  ===========================================================

The views of releases 1.3 and 1.2 stay under ``views/release-1.3/`` and
``views/release-1.2/``. Release 1.3 also holds the mapping table
``pfl_linker_eco1_map.csv`` of its ECO beside the spare table
(section 12).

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

The block is a 3,023.04 x 2,018.52 um rectangle with its origin at the
lower left corner. Signal pins lie on three edges, as listed in the table
below, and reach 0.72 um into the block. Every bus has bit 0 at its
lowest coordinate. Positions are pin centres, in um from the origin.

.. table:: Signal pins by edge (run pl65)

   =====  ======  =====================================  =====  ==================  ===============
   Edge   Layer   Ports                                  Pins   Position            Shape (um)
   =====  ======  =====================================  =====  ==================  ===============
   west   Metal3  ``trk_valid``, ``trk_start``,          131    y 471.24 to         0.72 x 0.20
                  ``trk_data``                                  1,061.34
   west   Metal3  ``clu_valid``, ``clu_start``,          131    y 1,065.96 to       0.72 x 0.20
                  ``clu_data``                                  1,656.06
   east   Metal3  ``cand_valid``, ``cand_last``,         131    y 473.34 to         0.72 x 0.20
                  ``cand_data``                                 1,653.96
   north  Metal4  ``apb_*``                              81     x 1,689.60 to       0.20 x 0.72
                                                                1,766.40
   north  Metal4  ``clk``, ``rst_n``, ``pclk``,          22     x 1,767.36 to       0.20 x 0.72
                  ``presetn``, ``test_mode``,                   1,787.52
                  ``scan_en``, ``scan_in``,
                  ``scan_out``
   =====  ======  =====================================  =====  ==================  ===============

On the west edge the pins stand 4.20 or 4.62 um apart, and on the east
edge 8.82 or 9.24 um apart, in the order of the table's ports. The north
pins stand at a pitch of 0.96 um in the order ``apb_paddr``,
``apb_penable``, ``apb_prdata``, ``apb_pready``, ``apb_psel``,
``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``, ``clk``, ``rst_n``,
``pclk``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``. They keep the x positions of release 2.3 and move north with
the edge by 166.32 um. Every input is captured in a register at the edge,
and every output is driven from a register. The abstract's 496 signal pins
match the DEF's shape for shape.

4 Routing layers
================

The block uses Metal1 to Metal5 for signals and Metal1, Metal4, Metal5 and
TopMetal1 for its grid. TopMetal2 is free over the whole block, and the
GDS check confirms that the block has no shape on it.

Metal5 runs horizontally, with 4,805 tracks every 0.42 um from
y = 0.42 um. Tracks 64g to 64g + 15 form reserved group g, for g from 0 to
75. Group 75 meets the north edge and holds only tracks 4,800 to 4,804
inside the block. The block has no metal on the groups, and the abstract
leaves open one minimum spacing (0.31 um from the track centre) beyond the
outer tracks, so that the chip can route a minimum wire on every reserved
track. In the DEF each group is a Metal5 routing blockage over the whole
width, from 0.21 um below its first track to 0.21 um above its last. The
groups are given in the table below.

.. table:: Reserved Metal5 groups (run pl65)

   =======  ===================  ========================  ==================
   Group    First track y (um)   Last track y (um)         Open in the LEF
   =======  ===================  ========================  ==================
   g        0.42 + 26.88 g       6.72 + 26.88 g            0.11 + 26.88 g to
                                                           7.03 + 26.88 g
   0        0.42                 6.72                      0 to 7.03
   1        27.30                33.60                     26.99 to 33.91
   74       1,989.54             1,995.84                  1,989.23 to 1,996.15
   75       2,016.42             2,018.10                  2,016.11 to 2,018.52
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
clock, with the SRAMs left out (22,367 registers of ``clk`` and 121 of
``pclk``).

.. table:: Clock insertion delay (ns, run pl65)

   =======  ======  ===========  ===========
   Clock    Corner  Mean         Spread
   =======  ======  ===========  ===========
   clk      slow    2.033        0.350
   clk      typ     1.311        0.328
   clk      fast    0.898        0.308
   pclk     slow    2.106        0.007
   pclk     typ     1.301        0.006
   pclk     fast    0.867        0.006
   =======  ======  ===========  ===========

The figures are written by ``make handoff`` (``insertion_CORNER.txt``) and
are the arrivals of the read-back checks of the Liberty views. The
``pclk`` tree is lengthened at its root towards the ``clk`` tree's mean,
as in scan shift both ports are driven from one tester clock, and ends
0.073 ns after it at the slow corner. Whether the port budgets are met
from this mean is judged by the sign-off, which meets every port budget
in both modes and at every corner, with a worst setup slack of +0.133 ns
and a worst hold slack of +0.070 ns over all endpoints (run r33). The Liberty views carry
the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
``clk`` and ``pclk``.

5.2 Port budgets
----------------

The chip must meet the budgets in the table below. They are those of
release 2.3, measured from the new mean arrival of section 5.1.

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
``g_lane[0].u_lane.g_carry[12].track_q[14]$_DFF_P_/CLK`` for ``clk`` and
``paddr_q[6]$_DFF_P_/CLK`` for ``pclk``, at most 0.5 ps and 0.3 ps from
the mean (run pl65). They are chosen again for every layout. The SDCs keep
the driving cell on the clock ports, so their mean arrivals lie above
those of section 5.1, at 2.089, 1.345 and 0.918 ns for ``clk`` at the
slow, typ and fast corners.

The Liberty views describe the functional mode only. ``scan_en``,
``test_mode`` and ``scan_in`` are held at 0 there and have no arcs, so the
scan ports are timed at the chip from the shift SDC on the netlist and
SPEF. Of the 496 signal ports, 470 have arcs. The unused inputs
``apb_pwdata[31:24]``, ``trk_data[119:116]`` and ``trk_data[55:52]`` are
read by nothing and have none. The views' setup and hold arcs already hold
the block's 5% derates, while its clock-to-output arcs have none, so the
chip's cell derate applies to them as to any cell. Timed that way through
the view, 40 sampled port timings (20 ports) gave the netlist's figures
within 1.9 ps at every corner (run pl65). The SPEF and the views are
extracted with the technology LEF's resistances, as the sign-off extracts.

6 Power
=======

The block's supply pins are its TopMetal1 straps, listed in the table
below. They run north to south over the whole core.

.. table:: Supply straps on TopMetal1 (run pl65)

   =====  ======  ===========  ===============================  ====================
   Net    Straps  Width (um)   Centres x (um)                   Extent y (um)
   =====  ======  ===========  ===============================  ====================
   VDD    57      6.0          30.08 + 52.48 k, k = 0 to 56     11.12 to 2,007.40
   VSS    57      6.0          56.32 + 52.48 k, k = 0 to 56     11.12 to 2,007.40
   =====  ======  ===========  ===============================  ====================

The chip's TopMetal2 grid must cross the block and connect by TopVia2 to
every VDD and every VSS strap, since the block's grid below TopMetal1 is
not sized to carry current between straps. The goal for the sustained
workload is 84 mW, and the block draws 75.734 mW on it (run r33). The
power of a memory test run (``make mbist-power``) has not been measured
on release 3.0. In a memory test run every SRAM is read or written
in every cycle. The run lasts 33 us, and the chip's supply must carry it
while the block runs no event. Release 2.3's power figures do not apply
to the new netlist and layout.

The static drop budget is 3% of the supply (36 mV) from the chip's supply
to any cell in the block. The block takes 1% (12 mV) of it, from its
TopMetal1 straps down to the cells, and the chip the remaining 2% (24 mV),
from its pads to the TopVia2 connections on the straps. The block's own
drop, with its straps held at the supply along their whole length, is
0.100% on VSS (1.2 mV) and 0.075% on VDD (0.9 mV) on the workload (run
r33). It was not measured in a memory test run on release 3.0. The drop
along a strap between two of the chip's connections falls in the
block's share, and it has not been measured.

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

Status counters 5 (``LINKS_DROPPED``, address 0x114) and 7
(``BANK_CONFLICTS``, address 0x11C) keep their addresses and read 0 in
release 3.0, since no link is dropped and the two lanes never share an
accumulator bank (interface specification, section 8.3). Both are
read-only, and a write to either ends with ``apb_pslverr`` as before.
Software that took ``BANK_CONFLICTS`` as a measure of bank load now reads
0 there.

8 Events and the candidate frame
================================

An event starts in the cycle in which ``trk_start`` and ``clu_start`` are
both 1, at least 128 cycles after the last accepted start, and occupies
that cycle and the 63 after it. The candidates of an event leave in a
frame of 128 cycles that ends exactly 224 cycles after the event's first
input word, with ``cand_last`` high in that last cycle. The latency is
fixed and does not depend on the event's content. The frame carries the
event's charged candidates in track index order, followed by its neutrals in
cluster rank order (interface specification, section 6.6). Every
accepted event keeps every candidate, so ``NEUTRALS_DROPPED`` never counts
(interface specification, section 6.7). The capacity bench
(``make capacity-bench``) found all 1,920 neutrals of its 15 full events
on the release 3.0 RTL.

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

.. table:: Scan chains (run pl65)

   ======  ==============  ==================================================
   Chain   Flip-flops      Content
   ======  ==============  ==================================================
   0 to 3  2,811 each      ``clk`` flip-flops
   4       2,811           121 ``pclk`` flip-flops, the lockup latch
                           (``sg13g2_dllrq_1``), then 2,690 ``clk``
                           flip-flops
   5 to 7  2,811 each      ``clk`` flip-flops
   ======  ==============  ==================================================

The chains hold 22,488 flip-flops, the 119 spare flip-flops among them.

The lockup latch is transparent while ``pclk`` is low, so it holds the
last ``pclk`` bit for half a cycle and adds no shift stage. A full load
takes 2,811 shift cycles, 112.4 us at 25 MHz. Within each chain the
``clk`` flip-flops follow the leaf clock buffers of the tree. The order of
every chain is in ``pfl_linker_scan_chains.txt``. Only the shift mode is
constrained and timed, and capture at speed is not.

Every chain ends on a register whose reset is the core reset, taken from
the core reset synchronizer or, in test mode, straight from ``rst_n``, so
``scan_out`` is known from reset on. This was traced in the hand-off
netlist of run pl65 and shown on its layout netlist by the layout reset
simulation (``make layout-reset-sim``), which passed over 320 ``clk`` and
100 ``pclk`` cycles without an error. The scan shift simulation (``make
scan-sim``) also passed on the layout netlist of run pl64, with every bit
returned in order through each of the eight chains.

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
   0-3   ``u_track_store.g_parity[p].g_half[h]``       2p + h         37:0 and 55:48 of 64 (46)
   4-11  ``u_cluster_store.g_parity[p].g_bank[b]``     4 + 4p + b     37:0 of 64 (38)
   12    ``g_bank[0].u_acc_bank``                      --             31:0 of 32, both ports
   13    ``g_bank[1].u_acc_bank``                      --             31:0 of 32, both ports
   ====  ============================================  =============  ============================

Every bit of every word is written, with a solid and a checkerboard
background, but only the bits that the function reads are compared
(interface specification, section 10.3). Release 3.0 adds the track's bin
(bits 55:52) to the track compare and reads every accumulator address on
port B as well as on port A, comparing both captures. A fault in the other
18 bits of a track word or 26 of a cluster word cannot change a candidate
and is not reported. The address decoders and the input registers, their
hold buffers and the read captures are tested at the functional clock on
the way.

During a run the candidate stream is idle, start markers are ignored and
counted in ``START_IGNORED``, and valid items in ``STRAY_ITEMS``. A core
reset stops a run and clears the status, and a reset of the APB side alone
leaves it running. After done, the next event is processed as after a
reset. The power and static drop of a run were not measured on release
3.0 (section 6). The macros' own BIST pins stay tied inactive and are not
brought out.

10 Physical verification
========================

The sign-off runs the kit's DRC deck without its extra rules, and LVS.
Both pass on release 3.0, with no DRC marker and LVS 12 of 12 items (run
r33). The extra rules have not been run on release 3.0, nor
on releases 2.1 to 2.3. On earlier releases they found markers only inside the kit's SRAM macros (``metal1_pin_Offgrid`` in the
single-port SRAMs and ``M2.c1`` in the cell ``RM_IHPSG13_2P_ROWDEC6`` of
the two-port SRAMs) and none in the block's own wiring. The chip's DRC
must waive or answer those inside the kit's macros.

The hand-off GDS has fixed dates in its library and cell headers, so that
it changes only with the layout. Apart from those dates (517 records) it is
the layout flow's GDS record for record (run pl65).

Release 3.0 is a new layout on a new outline, so every mask layer and
every pin position differs from release 2.3's.

11 Rule reports
===============

Two scripts judge the block's own manufacturability rules from a routed
DEF alone. Both run in OpenROAD and read the platform's technology and
cell LEFs under ``$FLOW_HOME`` and the three SRAM LEFs under
``$PDK_ROOT``. Each prints its table and ends with a ``PASS`` or ``FAIL``
line. On run pl64 both read the final DEF in the layout folder. They can
also judge a hand-off DEF alone with an empty ``LAYOUT_DIR``, which was
not done for run pl64, for example::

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
missing, no trunk net is found or no trunk wiring is routed.

On the final DEF of run pl64 the report passes. Of 5,350 clock nets,
1,644 are trunks, all routed with double spacing, and the cross-check
finds all 1,644 in ``clock_trunks.txt``. Their wire on each layer is given
in the table below.

.. table:: Clock-trunk wire by layer (um, run pl65)

   ======  ===========  ===========  ========
   Layer   Trunk        Pin access   Off rule
   ======  ===========  ===========  ========
   Metal1  0.00         0.00         0.00
   Metal2  3,548.30     3,548.30     0.00
   Metal3  3,892.45     3,892.45     0.00
   Metal4  202,395.91   0.00         0.00
   Metal5  272,822.96   0.00         0.00
   ======  ===========  ===========  ========

The 6,990 pin-access paths take 1,309.30 um, the longest 2.64 um. No trunk
wire and no via lies off the rule. The layout's trunk stage found
130.79 um and 116 vias off the rule in 38 groups after the route and
passed in round 11 of its 12. The hold stage and the fill keep the trunks
on the rule. That the stage passes only in its eleventh round is a known
weakness (section 13).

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
the final DEF of run pl64 it passed, with none of the 129,871 Metal5
shapes on the 76 groups.

12 Spare cells
==============

The block holds 93 groups of spare cells for metal-only ECOs (run pl65):
75 general groups on a grid over the standard-cell area, and 18 groups at
the units where late changes are most likely, which hold the cells of two
16-bit saturating status counters with their read path. The recipes and
the rules that place the groups are given in the implementation
specification, section 6.1. On the release 3.0 die the grid pitch is
215 um, which keeps the pool near 1% of the other cells. The pool has 119
flip-flops and 1,734 gates in 24,382 um2, 0.94% of the other standard
cells at placement. The unit groups stand as in the table below, each
given by the middle of its cells.

.. table:: Spare groups at the units (run pl65)

   ====================================  ======================  =================================================
   Place                                 Groups                  Middles x, y (um)
   ====================================  ======================  =================================================
   status counters of ``pfl_regs``       counter1 to counter4    (1,904, 1,544), (1,902, 1,608), (1,975, 1,550),
                                                                 (1,997, 1,629)
   registers of ``pfl_apb_if``           readout1, readout2      (1,731, 1,941), (1,866, 1,877)
   registers of ``pfl_regs``             regs1, regs2            (1,810, 1,376), (1,834, 1,591)
   registers of ``pfl_apb_if``           apb1, apb2              (1,734, 1,939), (1,863, 1,871)
   output registers of the formatter     formatter1 to           (2,988, 1,053), (2,909, 1,349), (2,828, 1,550),
                                         formatter4              (2,931, 1,661)
   registers of ``u_sweep``              sweep1 to sweep4        (734, 214), (1,023, 77), (1,289, 244),
                                                                 (1,528, 248)
   ====================================  ======================  =================================================

Every spare is named ``spare_<group>_<cell>_<index>``, has its inputs on
shared tie cells and its outputs open. Spare flip-flops
(``sg13g2_sdfrbpq_1``) are clocked from ``clk``, stitched into the chains
and never at a chain's end, with the data tied low and the reset tied
high. They are counted in the chains of section 9.1. The setup repair
after the clock tree sized two of them, in groups grid4 and grid65, up to
``sg13g2_sdfrbpq_2``, which brings the pool to 24,386 um2 in the final
layout (run pl65).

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
   ==========  ================================================================

Release 3.0 places the pool again on its new die, and every spare is
unused. The mapping table of the spares that ECO 1 connected stays with
the views of release 1.3, and its counter is part of the RTL. A further
status counter takes the cells of two counter groups and a readout group
(implementation specification, section 6.1), and it needs a new address.

An ECO takes the spares of the group nearest the change. A spare gate
carries a dont-touch flag in the layout database, which the ECO clears on
the cells it uses. Each input that is used is taken off its tie net and
joined to its new net, and the output is joined to its loads. The ties
stay, as they may drive other spares. A spare flip-flop keeps its clock,
scan input and scan enable. Its data input and output are joined to the
new logic and its reset to the synchronized ``rst_n`` net, and the chain
order in ``pfl_linker_scan_chains.txt`` stays valid. The flow of such a
change is the one of the layout's own ECO stage: incremental global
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
   setup margin, slow corner             +0.133 ns, at a clock-gate enable of ``pfl_regs``   r33
                                         fed from the core reset synchronizer
   hold margin, fast corner              +0.070 ns                                           r33
   rtl check of the sign-off             ended in an error in the whole run, whose RTL       r33, r33r
                                         read the machine killed for memory; see the
                                         release notes for the check alone
   memory test power                     not measured on release 3.0. The workload's goal    --
                                         of 84 mW bounds the workload alone
   clock trunks                          the trunk stage passes only in round 11 of its 12   pl64
                                         (section 11.1)
   pin positions                         no check compares the pins with an earlier          pl64
                                         release. The comparison with release 1.3's
                                         abstract is removed from CI and the sign-off, as
                                         every pin moves with the 3.0 outline (1,212
                                         differences on the pl64 abstract). The sign-off
                                         compares the abstract only with its committed copy
   memory test coverage                  only the bits that the function reads are compared  --
                                         (46 of 64, 38 of 64, 32 of 32 on both ports). The
                                         checkerboard is logical, not physical
   fault bench                           the bench's SRAM models. No timed gate-level run    --
   extra DRC rules                       not run on releases 2.1 to 3.0, and outside the     --
                                         sign-off and CI
   capture at speed                      not timed or signed off, shift only                 --
   drop along the TopMetal1 straps       not measured with the chip's connections            --
   Liberty views                         functional mode only, scan ports without arcs       pl64
   timing-arcs check                     compares 40 sampled port timings only               pl64
   netlist check                         compares instances and masters with the DEF, not    pl64
                                         their connections
   hold buffers                          3,386, of which 2,449 end at SRAM inputs            pl64
   cell-area goal                        2,758,412 um2 of standard cells in the DEF against  pl64
                                         2,100,000, open, 24,386 um2 of it spare cells
   spare flip-flops                      ``clk`` registers only. A ``pclk`` register needs   pl64
                                         new stitching
   reserved group 75                     only 5 of its 16 tracks lie inside the block, at    pl64
                                         the north edge
   ====================================  ==================================================  =========
