.. ===========================================================================
.. specification.rst : implementation specification of pfl_linker
.. ===========================================================================

=======================================
pfl_linker implementation specification
=======================================

1 Design
========

``pfl_linker`` is one of the two particle-flow linkers of the trigger
correlator. The correlator hands it every second event of its
time-multiplexed rotation. The block takes one event every 128 cycles of
``clk``, links each track to its nearest compatible calorimeter cluster,
sums the linked track pT on each cluster, and sends charged and neutral
candidates to the downstream sorter in a fixed frame that ends 224 cycles
after the event's first input word. The process is IHP SG13G2 with the
kit's standard cells and SRAM macros.

From release 3.0 the tracks of an event are linked in their order of
arrival, two a cycle, and every cluster is then decided from its final sum
in one neutral pass of fixed timing. Each match lane owns one accumulator
bank, so links need no queue and no arbitration, and every time of the
schedule is independent of the event's contents. Every event that the
block accepts keeps every candidate (interface specification, section
6.7). The requirements describe a sweep of the bins in eta order with
tracks stored by bin. Release 3.0 keeps the bins, their limits, the window
of three bins, the linking rule and the forwarding, and departs from the
requirements in the order of storage and issue alone, because the eta
sweep leaves its lanes idle and cannot keep a full event within the frame.

The block is implemented flat, as one level named ``pfl_linker``, which is
also the top module. Its ports, item formats, registers and exact cycle
behaviour are specified in the interface specification. The unit
boundaries are given in the unit boundaries document. Because the block is
flat, no timing across levels is needed.

The number of match lanes, ``LANES``, is the sizing parameter. The
implemented value is 2, which gives the intervals in the table below.
Release 3.0 is built for two lanes only.

.. table:: Lanes, interval and latency

   =======  ================  ==========  ===========================
   LANES    Event interval    Latency     Linkers in the correlator
   =======  ================  ==========  ===========================
   2        128 cycles        224 cycles  2
   1        192 cycles        256 cycles  3
   =======  ================  ==========  ===========================

2 Clocks, resets and modes
==========================

The block has two clock domains, listed in the table below.

.. table:: Clock domains

   =======  =========  ==================  ===================================
   Clock    Port       Frequency           Domain
   =======  =========  ==================  ===================================
   clk      ``clk``    155 MHz (6.451 ns)  everything but the APB slave
   pclk     ``pclk``   50 MHz (20 ns)      APB3 slave, asynchronous to clk
   =======  =========  ==================  ===================================

Each domain has an active-low reset that is asserted asynchronously and
released through a two-stage synchronizer: ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. The behaviour under a reset of one domain alone is
given in the interface specification, section 9.2.

Two modes are timed and signed off. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift``, both are 1 and both clocks run at 25 MHz
(40 ns). ``test_mode`` bypasses the reset synchronizers and holds every
clock gate open. Uncertainty is 200 ps for setup and 50 ps for hold on
every clock in both modes, with 5% OCV on cells and nets. The slow corner
is 1.08 V and 125 C, the fast corner 1.32 V and -40 C.

A memory test run (section 11) is a use of ``func`` and has no timing mode
of its own.

The only paths between the domains are the APB handshake (request,
acknowledge, reset flag and its acknowledgment, and the data held stable
under them), and each is bounded to one ``clk`` period.

3 Ports and edges
=================

The ports are grouped by interface, and each interface sits on one edge
of the die, as listed in the table below. The budgets are measured from
the mean clock arrival at the block's registers.

.. table:: Interfaces and edges

   ==========  ================================================  =======  ========================
   Interface   Ports                                             Edge     Budget
   ==========  ================================================  =======  ========================
   tracks      ``trk_valid``, ``trk_start``, ``trk_data``        west     input 2.6 ns
   clusters    ``clu_valid``, ``clu_start``, ``clu_data``        west     input 3.2 ns
   candidates  ``cand_valid``, ``cand_last``, ``cand_data``      east     output 2.9 ns
   APB3        ``apb_*``                                         north    10 ns each way (pclk)
   scan        ``scan_en``, ``test_mode``, ``scan_in``,          north    16 ns each way in shift
               ``scan_out``
   clocks      ``clk``, ``rst_n``, ``pclk``, ``presetn``         north    asynchronous resets
   ==========  ================================================  =======  ========================

The west edge holds 262 pins, the east edge 131 and the north edge 103.
Every input is captured in a register at the edge, and every output is
driven from a register.

4 Units and memories
====================

The block is built from the units in the table below, one module each.
SRAMs, clock gates and synchronizers are used only through wrappers
(``pfl_sram_1p``, ``pfl_sram_2p``, ``pfl_clock_gate``, ``pfl_sync`` and
``pfl_reset_sync``).

.. table:: Units

   =====================  ==========================================================================
   Unit                   Function
   =====================  ==========================================================================
   ``pfl_trk_binner``     bins two tracks a cycle by eta, counts each bin, numbers the held tracks
   ``pfl_clu_binner``     bins two clusters a cycle, queues the store writes for each bank, writes
                          the window array, counts each bin
   ``pfl_track_store``    four 256x64 SRAMs, bank by event parity, half by track index bit 0
   ``pfl_cluster_store``  eight 64x64 SRAMs, bank by {bin[0], slot[0]}, ping-pong by event parity
   ``pfl_issue``          event timing, track reads ahead of the picks, one pick pair a cycle
   ``pfl_window``         window array of 16 bins of 12 clusters, each lane's pick of 36 entries
   ``pfl_match_lane``     36 distance units and a pipelined minimum search, one track a cycle
   ``pfl_dist_unit``      eta and phi difference with wrap, window test, squared distance
   ``pfl_acc_bank``       one for each lane: a two-port 256x32 SRAM of partial sums, forward-and-add
                          of the lane's links, neutral reads on both ports
   ``pfl_neutral``        cluster reader and FIFO, neutral reads at fixed times, threshold and
                          ``SHARED_CLUSTERS``
   ``pfl_formatter``      charged and neutral queues, output registers, frame timing and ``cand_last``
   ``pfl_apb_if``         APB3 slave in pclk, four-phase handshake into clk, reset flag protocol
   ``pfl_regs``           programmed, committed and active configuration, status counters
   ``pfl_mbist``          memory test controller, March C- on every SRAM in parallel (section 11)
   =====================  ==========================================================================

The 14 macros are the kit's, listed in the table below. Their total area is
969,168 um2.

.. table:: Memories

   ==============  ====================================  =====  ================  ==========================
   Memory          Macro                                 Count  Size (um)         Address
   ==============  ====================================  =====  ================  ==========================
   track store     ``RM_IHPSG13_1P_256x64_c2_bm_bist``   4      784.48 x 118.78   track index bits 6:1
   cluster store   ``RM_IHPSG13_1P_64x64_c2_bm_bist``    8      784.48 x 64.36    {bin[3:1], slot[3:1]}
   accumulators    ``RM_IHPSG13_2P_256x32_c2_bm_bist``   2      702.83 x 136.97   {event parity, rank}
   ==============  ====================================  =====  ================  ==========================

The clock-to-output of the macros is 5.15 to 5.57 ns at the slow corner, of
a 6.451 ns period. Every macro output is therefore captured by a register at
its pins, and every macro input is driven straight from a register. The
read data of a request can be used three cycles later. Port B of the
accumulator SRAMs is read as well as written, and its read data is captured
at the macro pins as port A's is. ``A_DLY`` and ``B_DLY`` are tied to 1 and
the BIST pins are tied inactive. The memory test of section 11 reaches the
macros through the wrappers' own input registers and read captures.

The track store uses 64 of the 256 words of each SRAM. A track word keeps
the item in bits 51:0 and its bin in bits 55:52, so that the track's bin
needs no second lookup when it is read for its pick. The cluster store is
written by bin and slot through a write queue for each bank, as in earlier
releases, and is read only by the cluster reader of the neutral pass.

The window array holds eta and phi (22 bits) of each cluster in 192
flip-flop entries, by bin and slot, in one copy for both event parities.
Each entry loads behind a clock gate of its own, enabled by its write, in
place of an enable multiplexer. Each lane picks the 36 entries of its
track's three bins in one cycle. The track's bin is decoded to one-hot in
the cycle before the pick, and the decode is replicated for each lane and
each of the three window bins, so that every selection is an AND-OR of
one-hot terms.

Each accumulator bank holds the partial sums of one lane, one word for
each cluster rank of each event parity. An update is read at edge ``u``,
captured at ``u+1``, added at ``u+2`` and written at ``u+3``. Each new
update or neutral read is compared with the updates in flight at distances
1 to 3 and takes the youngest match. An address is never read on the edge
at which it is written, because the two ports have no conflict handling.
The event parity is part of the address, so the next event's first
updates, which begin right after this event's last neutral read, never
meet this event's partials. Partials are cleared by a touched flag for
each address, which the start of an event clears for its parity. The
neutral pass reads both banks, one rank on port A and one on port B in
each cycle of a neutral pair (interface specification, section 6.5).

The configuration has two active copies, selected by event parity, because
consecutive events overlap by up to 96 cycles. Each accepted start loads
its copy from the committed set, which one ``COMMIT`` write updates as a
whole, so every event is binned and linked with one complete set.

5 Schedule and latency
======================

The schedule is fixed by the interface specification, section 6, whose
constants table gives the value of every name used below. The phases of
one event are given in the table below.

.. table:: Event phases

   =========================================  ================================  ===================================
   Phase                                      Event cycles                      Bound
   =========================================  ================================  ===================================
   input words                                0 to 63                           64 cycles
   store writes complete                      by 65 (tracks), 70 (clusters)     no track queue, cluster queues of 4
   window array writes                        ``DW`` to ``63 + DW``             one a held cluster
   picks, two tracks a cycle                  ``IS`` to ``IS + 63``             one cycle a pair, none idle
   charged candidates at the formatter        from ``IS + C``                   ``C`` cycles after the pick
   accumulator updates, port A                ``IS + A`` to ``N0 - 1``          one a lane a cycle
   cluster reader                             from ``N0 - READ_LEAD``           two ranks a cycle, one at most 7
                                                                                times
   neutral reads, ports A and B               ``N0`` to ``N0 + W + 63``         one rank a port a cycle
   neutrals at the formatter                  ``N0 + W + B`` to                 two a cycle
                                              ``N0 + W + B + 63``
   output frame at the pins                   97 to 224                         128 cycles, 256 slots
   =========================================  ================================  ===================================

No link and no candidate is dropped. The charged candidates of a full
event fill the first 64 cycles of the frame and its neutrals the last 64,
so a full event uses every slot of its frame. The formatter holds a
charged queue of ``QC`` entries, which fills in the cycles between the
first charged arrival and the opening of the frame, and a neutral queue of
``QN`` entries. Charged candidates leave first. The interface
specification, section 6.7, derives these bounds.

6 Floorplan
===========

The die is a 3:2 rectangle, wider than tall. The outline is fixed at the
RTL freeze, at 58% starting utilization of the frozen netlist, counted as
the synthesized standard-cell area (flip-flops at the size of their scan
twins) plus the macro area over the core area, and it no longer follows
the netlist. Release 3.0 was frozen with 2,506,704 um2 of cells at scan
size and 969,168 um2 of macros, 3,475,872 um2 in all, which the release 2.3
outline (2,775.84 x 1,852.20 um) would have held at 68.9%. The outline was
therefore derived again from the 3.0 netlist: the core of 58% is 5,992,883
um2, rounded to whole sites and rows at the nearest 3:2 die. The figures
are listed in the table below.

.. table:: Outline

   ==========  ======================  ================
   Item        Size (um)               Area (um2)
   ==========  ======================  ================
   die         3,023.04 x 2,018.52     6,102,067
   core        3,002.88 x 1,995.84     5,993,268
   margins     10.08 (x), 11.34 (y)
   ==========  ======================  ================

The core is 6,256 sites of 0.48 um by 528 rows of 3.78 um, and the starting
utilization is 58.0%.

Data flows from west to east, so the macros stand in two bands along the
north and south edges and leave the middle free on Metal1 to Metal4. Each
band has an outer and an inner row, with the ping and pong macros of one
bank in one column (in the north band the inner row's second and third
macros stand 29.76 um east of the outer row's). Their pin edges face a shared channel of about 180 um,
which holds the wrappers' launch and capture registers and the hold buffers
that the macro inputs need at the fast corner. The placer is free to put
other cells of the stores, the binners and the lanes in the channels, and
it fills them to the density of the core (about 73% of the free area in
run so3). Holding the channels to the wrappers' cells left the logic that
feeds them on the far side of the gaps, and the global route then
overflowed at the gaps in both bands (runs ch1 and ch2). Macros have a
halo of 40 um.

The channels open to the core through the gaps between the macros of each
band's inner row. Metal1 to Metal4 are blocked over the SRAMs, so every
net between a channel and the core crosses such a gap on Metal2 and
Metal4. In the south band the third column stands at the east edge of the
core and the second midway, so both gaps are 201 um wide. In the north
band the outer row's first two columns stand beside the north pins, which
no macro of the band may cover. The inner row's second macro stands up to
the pins' west end, so its first gap is 110 um, and the third column of
both rows moves as far, so the second gap stays 159 um wide and 133 um
remain at the east edge. The gaps of the inner rows hold no cells between
the halos. With gaps of 80 um the first gap of each band was full at
global route (166 nets on 167 Metal2 tracks), and nets into the west
channels ran up to 4 mm round the second gap (runs gr1 to gr8). The
regions are listed in the table below.

.. table:: Regions

   =====================  ================================================================
   Region                 Contents
   =====================  ================================================================
   north band             cluster store banks 0 to 2, the APB and scan pins in one gap
   south band             track store (two columns) and cluster store bank 3
   west strip             input registers and both binners
   middle                 issue unit, window array between the two lanes, both match lanes
   east of the middle     accumulator island (both two-port macros facing one channel)
   east strip             formatter and output registers
   north, beside the gap  APB interface, registers and synchronizers
   =====================  ================================================================

Metal5 is the only horizontal signal layer that crosses a macro, so every
north-south connection to a band passes through a gap.

6.1 Spare cells
---------------

The block holds spare cells, so that a later logic fix can be made in the
metal layers alone. Two kinds of change are expected: a fix in a decode or
a compare anywhere in the datapath, which takes a few gates and at most one
register, and a new 16-bit saturating status counter in the reserved slot
of the counter table, read over APB like the others. The pool was built
with the cells of two such counters at the register and APB units and
small groups of mixed logic over the whole standard-cell area, denser at
the register, APB, formatter and sweep units.

The cells of one counter are derived in the table below. The increment is
a one-bit event, as for most counters of the table. Sum bit i is
``q[i] XOR c[i]``, with ``c[0]`` the enabled event and
``c[i+1] = c[i] AND q[i]``. The all-ones detect is a tree of its own, not
the end of the carry chain, because the chain starts from the enable that
the detect blocks. Each read bit joins the one-hot read data in front of
the read data register of the APB interface as ``(hit AND q[i]) OR old``.
The reserved slot is already decoded (it reads 0), but every counter gets
a whole 12-bit decode, so that the second one can take a new address.

.. table:: Cells of one status counter

   ==================================  ==========================================  ==============
   Function                            Cells                                       Count
   ==================================  ==========================================  ==============
   counter register                    ``sg13g2_sdfrbpq_1``                        16
   incrementer, sum                    ``sg13g2_xor2_1``                           16
   incrementer, carry                  ``sg13g2_and2_1``                           15
   saturation, all-ones detect         ``sg13g2_nand4_1``, ``sg13g2_nor4_1``       4 + 1
   enable, event and not saturated     ``sg13g2_nor2b_1``                          1
   clear                               ``sg13g2_nor2b_1``                          16
   address decode                      ``sg13g2_nor4_1``, ``sg13g2_and3_1``,       3 + 1 + 4
                                       ``sg13g2_inv_1``
   mapped and read-only terms          ``sg13g2_or2_1``                            2
   read multiplexer                    ``sg13g2_a21o_1``                           16
   read select fanout                  ``sg13g2_buf_2``                            2
   total                                                                           16 flip-flops,
                                                                                   82 gates
   ==================================  ==========================================  ==============

The groups are made from three recipes, listed in the table below. Two
counter groups and one readout group were planned to hold one counter, and
the pool was built with two. A general group covers a decode or compare
fix of a few bits. ECO 1 used the four counter groups and no readout group
(section 10.6).

.. table:: Spare group recipes

   =========  ==================================================================  ==========  ======
   Recipe     Cells of one group                                                  Area (um2)  Groups
   =========  ==================================================================  ==========  ======
   counter    8 ``sdfrbpq_1``, 8 ``xor2_1``, 8 ``and2_1``, 9 ``nor2b_1``,         854.6       4
              2 ``nand4_1``, 2 ``nor4_1``, ``and3_1``, 2 ``inv_1``, ``or2_1``
   readout    16 ``a21o_1``, 2 ``buf_2``                                          221.4       2
   general    ``sdfrbpq_1``, 2 ``inv_1``, ``buf_2``, 2 ``nand2_1``,               235.9       79
              2 ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``xnor2_1``,
              ``nand3_1``, ``nor3_1``, ``nand4_1``, ``a21oi_1``, ``o21ai_1``,
              ``a22oi_1``, ``mux2_1``
   =========  ==================================================================  ==========  ======

The groups are placed as in the table below. Grid points lie 215 um apart
over the core (205 um up to release 2.3), and only those at least 55 um
from every macro and 15 um from every placement blockage are used, so
that no group reaches a 40 um halo or a gap between the inner macros of a
band. A unit's registers are cut into equal
parts at the median of the wider side, and a group stands at the register
nearest the middle of each part.

.. table:: Spare group places

   ================================  =========  ======
   Place                             Recipe     Groups
   ================================  =========  ======
   grid over the core                general    75
   status counters of ``pfl_regs``   counter    4
   registers of ``pfl_apb_if``       readout    2
   registers of ``pfl_regs``         general    2
   registers of ``pfl_apb_if``       general    2
   output registers of formatter     general    4
   registers of ``pfl_sweep``        general    4
   ================================  =========  ======

In release 3.0 the pool has 93 groups, 119 flip-flops and 1,734 gates in
24,382 um2 (run pl63), 0.94% of the other standard cells. Up to release
2.3 it had 85 groups, 111 flip-flops and 1,590 gates in 22,495 um2 (run
r13), which was 1.04% of the placed standard-cell area. The count of grid
groups follows the free area: 66 in run sp1, on the floorplan of release
1.1, and 67 with the band gaps of release 1.2. The groups are inserted after the first global
placement, each as a block of rows about as tall as it is wide, and are
held in place through the incremental placement and legalized with the
rest. The cells are named ``spare_<group>_<cell>_<index>``
(``spare_counter3_xor2_5``). Every input is tied low through the shared
tie cells, the outputs are left open, and the gates are held from every
later repair.

Spare flip-flops are the design's own scan flop. They are clocked from
``clk`` as ordinary leaves of the tree, their reset pin is tied high and
their data low, and they are stitched into the chains by placement like
any register. A register built from one in an ECO is then on the clock
tree and scanned, and the chains need no new stitching and stay balanced.
The cost is 111 flip-flops that are clocked in every cycle and shift in
test. No chain starts or ends on a spare flop, because without a reset it
would leave ``scan_out`` unknown until the first clock edge. Spare flops
are not held from repair, because the tree builder cannot connect the
clock pin of a held cell. A ``pclk`` register cannot be built from a spare
without new stitching, because its chain would change clock without a
lockup latch.

The recipes, places and limits are one table (``flow/spares_scheme.tcl``)
that the placement stage and the floorplan check both read. The check
counts the spare cells of each group by kind against its recipe and the
groups of each place against the scheme, keeps the spare area between 0.9%
and 1.2% of the other standard cells, keeps every cell within 40 um of its
group's middle, every grid group within 40 um of its point and every unit
group within 60 um of a register of its unit, and checks the tie, clock
and chain connections.

ECO 1 used 123 of the 1,701 spare cells in 15 groups (section 10.6).
Counter groups counter3 and counter4 hold its counter and are nearly
full, and counter1 and counter2 hold its read select, its read joins and
the second event register. Both readout groups and 68 of the 79 general
groups are untouched, and the 11 general groups that ECO 1 used keep all
but one or two of their cells each. What the
counter groups have left is listed in the table below.

.. table:: Counter groups after ECO 1

   =========  ==============================================================
   Group      Free cells
   =========  ==============================================================
   counter1   7 ``sdfrbpq_1``, 8 ``xor2_1``, 2 ``nand4_1``, 2 ``nor4_1``,
              2 ``inv_1``
   counter2   8 ``sdfrbpq_1``, 8 ``xor2_1``, 2 ``nand4_1``, 2 ``nor4_1``,
              2 ``inv_1``, ``and3_1``, ``or2_1``
   counter3   ``nor4_1``, ``and3_1``, ``or2_1``
   counter4   ``and2_1``, ``nor2b_1``, 2 ``nor4_1``, ``and3_1``, ``or2_1``
   =========  ==============================================================

A second counter therefore no longer fits the counter groups. Their
flip-flops (15), sums and all-ones detect remain, but the and2 and nor2b
cells of all four groups are used. The second counter would take its
incrementer's and2 carries and its clear gates from general groups, which
hold one ``and2_1`` each and no ``nor2b_1``. With its enable on the last
``nor2b_1`` of counter4, its clear would be gated by ``and2_1`` on an
inverted clear branch, so 14 carries and 16 clear gates take 30 general
groups, most of them far from the register unit. Its 16th flip-flop comes
from a general group as well. Its read path meets
the crossing bound of section 10.3, and it needs a new address, because
slot 7 is taken.

7 Manufacturability rules
=========================

The product's yield rules are applied by the flow's scripts from the
installed kit, and only tighten the kit's rules.

* Clock trunks run on Metal4 and Metal5 at double spacing. A clock net is
  a leaf only when every load is a register or macro clock pin. A net that
  drives a clock buffer or a clock gate is a trunk, even when it also
  drives a register, and it is held to the rule in routing and in the
  report.
* Every cell with five or more signal pins, scan flip-flops included, has
  one site of placement padding on each side.
* Metal5 tracks are reserved in groups of 16 adjacent tracks every 64
  tracks, counted from the die's first Metal5 track. They are routing
  blockages for the block, carry no power strap, via pad or fill, and stay
  open in the abstract.

From the routed database, two reports are made: clock-trunk wire by layer,
and all wire on reserved tracks. Trunk wire off Metal4 and Metal5 (pin
access aside) and wire on reserved tracks must both be zero. Pin access is
one unbranched path below Metal4 from a pin to its first via onto Metal4,
at most 2.70 um long (three Metal3 tracks).

The trunk rule is kept by where the tree cells stand and by a reroute. The
clock-tree cells are placed at least 1.5 um clear of the Metal4 straps and
two sites apart, and a load within 8 um of its driver is moved a row away,
so that every trunk pin can reach Metal4 within its pin access. After
detailed routing, a stage of its own blocks the wire that the report finds
off rule, reroutes those trunk nets, and repeats until the report passes,
within six rounds.

8 Clock, power and test
=======================

``clk`` enters at the north and is carried on a Metal4 and Metal5 trunk to
the middle, the bands and the east strip. The SRAM read captures have only
0.3 to 0.5 ns of slack, so each macro's clock pin is set against its
capture registers as one group. A macro shares only the top levels of the
tree with captures spread along its channel, and with the pin balanced the
derates took about 0.13 ns from the read path. Each macro therefore has its
own clock buffer, fed from the tree net that leads the mean arrival of its
read captures by about 0.30 ns. Where the nearest early tree net stands
far from a macro, the pin ends later than that, so after detailed routing
an ECO stage gives a stronger buffer (up to ``sg13g2_buf_16``) to every
macro whose read captures keep less than 0.10 ns on the flow's extraction.
In the final layout three macros took one, and the leads run from 0.14 to
0.49 ns at the slow corner (run cl2). The writes into the macros keep more
than 3.6 ns of setup slack, and their hold improves. Clock gates with a
test enable sit at the register groups of the units.

The power measured on the sustained workload of the testbench was
93.4 mW, 52.6 mW of it in the flip-flops, and 6,006 flip-flops ran on a
free-running clock. Register groups that hold their value in most cycles
of the event frame therefore load behind a clock gate of their own, listed
in the table below, with the group's load condition as the enable. A read
capture loads only in the cycle after its macro was read (a registered
flag, ``dout_valid``) and holds the last read data otherwise, and a
pipeline stage only behind a valid operation. Every reader uses such a
register only with its valid bit or at its place in the schedule, and
``cand_data`` keeps the same value in every cycle, so the behaviour at the
ports is unchanged. This moves 4,410 flip-flops behind 52 more gates and
leaves 1,489 on the free-running ``clk``. Synthesis gives 108,312 cells
and 1,706,064 um2 of standard cells (from 109,740 and 1,704,983), and the
power on the workload falls from 93.4 to 61.9 mW (run ve). The fractions
are those of ``make enable-activity``, over the 3,280 traffic cycles of
the workload case. Flip-flops are counted as synthesized, which drops the
read data bits that no reader uses.

Release 3.0 removes the track binner's write queues, since each track SRAM
takes at most one write a cycle, and adds one gate for each of the 192
entries of the window array, which loads once an event. The table below
keeps the groups and fractions measured on the workload in run ve for the
units that remain.

A write queue of a binner has one gate for its whole store. Its registers
lie in the queue's bit slices, so a gate for each entry hangs each entry's
registers on a clock net across all the slices. With 32 such gates the
placement drew each entry together across the slices and global routing
missed setup by 3.9 ns (run cg1).

.. table:: Clock-gated register groups

   =====================  ================================  ============  ===============================================  ==========
   Unit                   Group (gates)                     Flip-flops    Enable                                           Enabled
   =====================  ================================  ============  ===============================================  ==========
   ``pfl_clu_binner``     write queue store (4)             280 each      a push that the store keeps                      0.3-0.8%
   ``pfl_track_store``    SRAM input registers (4)          72 each       ``req``                                          19-24%
   ``pfl_track_store``    SRAM read capture (4)             42 each       ``dout_valid``                                   9-12%
   ``pfl_cluster_store``  SRAM input registers (8)          70 each       ``req``                                          13-18%
   ``pfl_cluster_store``  SRAM read capture (8)             38 each       ``dout_valid``                                   9-12%
   ``pfl_acc_bank``       read address (2)                  8 each        ``rd_req``                                       32-37%
   ``pfl_acc_bank``       write address and data (2)        40 each       ``wr_req``                                       14-16%
   ``pfl_acc_bank``       SRAM read capture (2)             32 each       ``dout_valid``                                   32-37%
   ``pfl_acc_bank``       read, capture, add stages (6)     28, 29, 32    ``op_valid``, ``read_valid``, ``capture_valid``  33-38%
   ``pfl_acc_bank``       writes in flight, 3 places (6)    40, 40, 32    the incoming write, ``written_valid``            14-16%
   ``pfl_neutral``        neutral candidate (2)             64 each       ``stage_valid[3]``                               19-22%
   ``pfl_formatter``      ``cand_data`` low half (1)        64            an arrival, or ``cand_valid[0]``                 46%
   ``pfl_formatter``      ``cand_data`` high half (1)       64            a second arrival, or ``cand_valid[1]``           38%
   =====================  ================================  ============  ===============================================  ==========

In scan shift one tester clock drives both clock ports, so the ``pclk``
tree is lengthened at its root by a chain of buffers to the ``clk`` tree's
mean arrival. Without it, data paths from ``pclk`` to ``clk`` registers
missed hold by up to 1.3 ns in shift.

The grid has Metal1 rails, vertical Metal4 straps in the standard-cell
area, horizontal Metal5 straps between the reserved groups and vertical
TopMetal1 straps. A quarter of the rails lie under a reserved group, where
no via stack may reach Metal5, so the Metal4 straps join every rail and
carry it to the Metal5 straps. A Metal5 macro grid crosses the macros'
Metal4 supply pins. The block's supply pins are on TopMetal1, and the
static drop is at most 3% of the supply on each rail. TopMetal2 belongs to
the chip.

Full scan uses eight chains, stitched by placement after the first global
placement. After the clock tree, the ``clk`` part of each chain is put in
the order of the leaf clock buffers, the registers of one leaf net in a
row, so that a shift link rarely joins two branches of the tree and needs
no hold buffer of its own (128 such buffers in the release layout, run
r12, against 527 in release 1.0). The ``pclk`` registers have
their own chain segment behind a lockup latch. No chain ends on a
synchronizer's first stage. ``scan_en`` is constant in ``func`` and timed
at 25 MHz in ``shift``, so it is distributed on a tree of its own, built at
placement from small inverters and sized for shift. The flow holds the
tree through its repairs, but for the limit repairs after routing, where
wires that detour round a macro row can take a branch past the slew
limit.

Constant pins (the resets of registers without one, and the SRAMs' tied
pins) are driven from shared tie cells, at most eight pins a tie
(Liberty's fanout limit) within 80 um.

The flow extracts the routed wires with the technology LEF's resistances,
as the sign-off does, and repairs hold into the SRAMs with 0.05 ns over
the hold uncertainty: the macros' fast views already carry their own hold
times of 0.16 to 0.41 ns.

9 Sizing
========

Cells are counted at the first synthesis, scan flip-flops and clock gates
included. ``LANES`` takes the value in {1, 2} whose count lies nearest
105,000, which is 2. Nothing is padded or removed to reach a size.

The whole block must stay below about 150,000 synthesized cells, the
largest netlist that one sign-off run handles on the project's build
machine. Release 3.0 therefore removes every structure of release 2.3 that
its schedule no longer needs: the window shift and prefetch registers, the
loader and the sweep, the link queues, the secondary flags, the grant
logic and the track write queues. The cell count of release 3.0 is taken
from its first whole synthesis, before any layout, and the outline of
section 6 is fixed from it.

The size is listed in the table below, against release 2.3 (run r29,
release notes, section 2.3). Release 3.0 was counted at its first whole
synthesis (run sy30) and laid out in run pl63. The layout adds buffers for
slew, load and hold, the clock tree, the scan-enable tree and the shared
tie cells.

.. table:: Size

   ==========================  ===========  ============  ===========  ============
   Item                        2.3 cells    2.3 (um2)     3.0 cells    3.0 (um2)
   ==========================  ===========  ============  ===========  ============
   synthesized                 123,107      --            135,307      2,182,681
   placed standard cells       148,303      2,453,784     163,123      2,769,155
   macros                      14           969,168       14           969,168
   ==========================  ===========  ============  ===========  ============

10 ECO 1
========

This section describes release 1.3, which is built from its own commit.
From release 2.0 the counter is part of the RTL, with the same function and
the same two cycles from the link to the count, and the layout is built
again with the rest of the design.

ECO 1 makes release 1.3. Status counter 7, reserved and reading 0 up to
release 1.2, becomes ``BANK_CONFLICTS`` (interface specification, sections
6.3 and 8.3). The change is made on the spare cells of the release 1.2
layout (section 6.1) in the metal and via layers alone, and nothing else in
the function changes.

10.1 Event and counter
----------------------

A bank conflict is a cycle in which both lanes present a link to one
accumulator bank for two different clusters, so that lane 1's link is
queued behind lane 0's. In ``pfl_acc_arb`` it is ``conflict``, two links
that are not merged and have one home bank. It is taken before the
queue's full test, so a second link that finds the queue full and goes to
the other bank for the cluster's secondary sum is counted as well. Two
links to one cluster are merged into one entry and are not counted.
Because each lane presents one link a cycle at most, only one bank can
receive both in a cycle, and the counter counts by one. The arbiter
registers the conflict as ``inc_bank_conflicts``.

The counter is the 16-bit saturating counter of section 6.1 with a one-bit
increment. It holds at 0xFFFF and is cleared by ``COUNTER_CLEAR`` like the
others. A clear in a counting cycle takes precedence, and that count is
lost. The core reset clears the counter and both event registers.

10.2 Timing
-----------

``pfl_regs`` registers the conflict once more (``bank_conflict``) beside
the counter. A conflict at the arbiter in cycle ``y`` is therefore counted
in cycle ``y + 2``. The registers on the way are listed in the
table below.

.. table:: Registers of the conflict count

   ========================  ===============  ==============================================  ==============
   Register                  Unit             Built from                                      Loads in cycle
   ========================  ===============  ==============================================  ==============
   ``inc_bank_conflicts``    ``pfl_acc_arb``  spare flip-flop of a general group at the       ``y``
                                              arbiter
   ``bank_conflict``         ``pfl_regs``     spare flip-flop of counter group counter1       ``y + 1``
   counter 7                 ``pfl_regs``     the 16 flip-flops of two counter groups         ``y + 2``
   ========================  ===============  ==============================================  ==============

The arbiter stands in the north-east of the core and the register and APB
units in the north-west, about 2.2 mm apart. With a single event register
at the arbiter, the repeated wire west and the ripple incrementer with its
clear would share one cycle, and they miss it at routed capacitance (design
review, section 6, E1). Because no cell may be added or resized in a
metal-only change, the layout cannot repair this. The second register gives
the wire and the incrementer a cycle each. It stands in counter group
counter1, in the counter's clock region, since a flip-flop of a grid group
on the way received its clock 0.49 ns earlier than the counter and missed
hold on the enable.

The worst slack of the new paths on the parasitics of the ECO's sign-off
(run sl1, and the same to the picosecond on those of the whole sign-off,
run r14) is listed in the table below. Setup and recovery are at the slow
corner, hold and removal at the fast one. The read data bits end at
``rdata_held`` under the crossing bound of section 10.3.

.. table:: Slack of the new paths (runs sl1 and r14)

   ==========================================  ==========  =========  =============  ============
   Paths into                                  Setup (ns)  Hold (ns)  Recovery (ns)  Removal (ns)
   ==========================================  ==========  =========  =============  ============
   ``inc_bank_conflicts``, from the arbiter    2.454       0.510      4.334          0.552
   ``bank_conflict``, the event wire           2.750       0.646      1.856          1.204
   counter 7, incrementer and clear            0.934       0.342      1.316          0.576
   read data bits 0 to 15                      0.179       0.223      --             --
   ==========================================  ==========  =========  =============  ============

10.3 Read path
--------------

The counter's read bits join the read data where it enters the read data
register of ``pfl_apb_if`` (``rdata_held``), ahead of that register's load
condition, which stays as it is. The register loads only in the cycle in
which the core takes an access. It is then stable while the acknowledgment
is up, which is when the APB side captures it (the data held under the
handshake, section 2). Joined at its D pin, behind the load condition, the
register would follow the live count (design review, section 6, E4).

The read data crosses to the APB side under a ``set_max_delay`` of 6.4 ns
from the APB side's held registers, which also covers the counters' clear
paths. Release 1.2 meets it with only 0.3 to 0.6 ns on its worst ends
(0.345 ns at ``u_regs.counter[36]``), so every load or join on the read
data and on the clear counts. The term (slot select AND ``q[i]``) is
joined inside the register unit's read multiplexer beside the counter, at
a net of the read data register's input cone. Because
the read data of slot 7 is 0 up to release 1.2, the join gives the read
data of the patched RTL. For each bit the net is the one whose release
slack, less its detour at 1.5 ns a millimetre, is largest among those that
give the patched next state, and the join cell follows the polarity of
that net. Fifteen bits join by ``nor2b_1`` and bit 0 by ``or2_1``. The
select terms and joins stand in counter groups counter1 and counter2, no
readout group is used, and no read bit crosses the macro row.

The slot select is built beside the counter from decodes that the release
already carries south, ``_001573_`` for address bits 11 to 8, ``_027058_``
for bits 7 to 5, ``net23644`` for bits 1 and 0 and ``addr_held[3]``, with
an ``and3_1`` and three ``nor2b_1``. Only address bits 4 and 2 are decoded
north, beside their registers in general group apb1, and cross the row
once. Two ``nor2b_1`` branches of eight loads each drive the 16 select
terms.

10.4 Layout
-----------

The change uses the spare cells where they stand. The first event register
loads the OR of the two banks' second-entry valids. Both were found in the
1.2 netlist by random simulation of both netlists (4,096 patterns from the
same register values), as ``_062127_`` and ``_062128_`` near the arbiter,
so the cluster compare was not built again (design review, section 6, E6).
One ``or2_1`` of general group grid64 joins them into the event register,
a flip-flop of the same group. The wire west is repeated by the ``buf_2``
of grid groups grid63 to grid55, about 205 um apart along the row below
the north band, and ends at the second event register in counter1. The
counter takes counter groups counter3 and counter4, and its read path
counter1 and counter2.

The clear, the core reset and the read select each reach the 16 counter
bits, against the fanout limit of eight (design review, section 6, E2).
The clear is taken from ``net15662`` of the existing clear tree, the net
with the most setup slack in the release (1.477 ns), through an inverter
pair in each of counter3 and counter4. The reset pins of the 18 flip-flops
are spread over nets of the core reset tree with free fanout, the nearest
first. The read select is split by two ``nor2b_1`` (section 10.3).

The reset pins of the spare flip-flops that ECO 1 uses move from the tie
net to the core reset tree, and their data pins from the tie net to their
logic. Their clock and scan connections stay, so the clock tree, the scan
chains and the chains' balance are those of release 1.2.

The router can move clock-trunk wires even where they are fixed, and the
frozen comparison covers only the tree's cells, places and sinks. Both
rule reports of section 7 are therefore made on the ECO layout (design
review, section 6, E5). The ECO stage routes the changed nets again, and
the global router also moved 162 nets around them where they met
congestion (run ec7). It holds no trunk reroute, and the clock-trunk
report found all 894 trunk nets on Metal4 and Metal5 at double spacing
(run ck1). Antenna violations on the new wires are
repaired by routing, never by a diode, because a diode is a new cell.

The base layers are those of release 1.2. No cell is added, removed, moved
or resized, and the pins, their order, the outline and the clock tree are
kept. The clock trunks stay on Metal4 and Metal5, and the reserved Metal5
groups stay free of wire. The masks that change from release 1.2 are
Metal2 to Metal5 and Via1 to Via4 (run ck1). Metal1 and every base layer
are unchanged.

10.5 Files and sign-off
-----------------------

The RTL change is the patch ``eco/1_rtl.patch``, and the model, testbench
and cases change only by patches in ``eco/`` as well. ``make eco1-rtl``
copies the release's sources under ``build/eco1/src``, applies the patches
in the order of their names and generates the cases again with the patched
generator. ``tb/`` and ``tests/cases/`` themselves stay equal to the
release. ``make eco1-synth`` synthesizes the patched copy. The ECO stage is
a script run on the release 1.2 routed database that make builds from the
release's sources, and it writes the DEF and GDS under
``build/eco1/layout``.

The sign-off configuration ``signoff/pfl_linker_eco1.toml`` includes the
block's locked limits, as the base configuration does. Its frozen table
starts from the release 1.2 routed database and keeps the base layers,
placement, pins, pin order, outline, clock tree and ports. Equivalence is
checked against the resynthesized patched RTL. The goals of the ECO are
listed in the table below.

.. table:: Goals of ECO 1

   =================  ========
   Figure             Limit
   =================  ========
   ``cells_added``    0
   ``cells_removed``  0
   ``cells_moved``    0
   ``cells_resized``  0
   ``power_mw``       84.0
   =================  ========

The cell-area goal of release 1.1 stays in the base configuration, where it
is pending, because a change in the metal layers cannot move it.

10.6 Spare assignment
---------------------

The spare cells that ECO 1 uses are listed in the table below by function,
from the mapping table of the ECO layout. They are 18 flip-flops and 105
gates, 123 cells in 15 groups.

.. table:: Spare assignment

   ==========================================  ==============================  ==============================
   Function                                    Spare groups                    Cells
   ==========================================  ==============================  ==============================
   event, either bank                          grid64                          ``or2_1``
   event register ``inc_bank_conflicts``       grid64                          ``sdfrbpq_1``
   event wire repeaters                        grid63 to grid55                9 ``buf_2``
   second event register ``bank_conflict``     counter1                        ``sdfrbpq_1``
   counter register                            counter3, counter4              16 ``sdfrbpq_1``
   incrementer, sum                            counter3, counter4              16 ``xor2_1``
   incrementer, carry                          counter3, counter4              15 ``and2_1``
   saturation, all-ones detect                 counter3, counter4              4 ``nand4_1``, ``nor4_1``
   enable, event and not saturated             counter3                        ``nor2b_1``
   clear                                       counter3, counter4              16 ``nor2b_1``
   clear branches                              counter3, counter4              4 ``inv_1``
   read select, address bits 4 and 2           apb1                            ``nand2_1``, ``buf_2``
   read select, other address bits             counter1                        ``and3_1``, ``nor2b_1``
   read select branches                        counter1, counter2              2 ``nor2b_1``
   slot select AND count bit                   counter1, counter2              16 ``and2_1``
   read join                                   counter1, counter2              15 ``nor2b_1``, ``or2_1``
   ==========================================  ==============================  ==============================

The cells used in each group are listed in the table below.

.. table:: Spare cells used by group

   ======================  ===========  ======
   Group                   Cells        Used
   ======================  ===========  ======
   counter3                41           38
   counter4                41           35
   counter1                41           20
   counter2                41           17
   apb1                    19           2
   grid64                  19           2
   grid55 to grid63        19 each      1 each
   ======================  ===========  ======

11 Memory test
==============

Release 2.0 tests the 14 SRAMs at speed through the functional path. The
run, its registers and its results are specified in the interface
specification, section 10. A controller, ``pfl_mbist``, issues one March C-
operation a cycle to every SRAM at once, and a test collar in each wrapper
(``pfl_sram_1p``, ``pfl_sram_2p``) feeds the operation into the wrapper's
input registers and compares the read data behind its read capture. The
macros' own BIST pins stay tied inactive.

11.1 Command and collar
-----------------------

The command has 13 bits: run, request, write, an 8-bit address, the data
value, the background (solid or checkerboard) and the inversion of the
expected data. ``pfl_mbist`` drives it from registers, and each collar
registers it again, so the broadcast nets to the 14 collars, up to about
1.5 mm long, have a cycle of their own.

The collar's select register is the registered run bit. Its multiplexer
sits ahead of the wrapper's input registers for the address, the write
data and the write bit. The requests of the function and of the test are
joined by an OR, which also drives the input registers' clock-gate enables:
the start rules of section 11.3 keep the function idle during a run, and
the collar's request registers are 0 outside it, so the two never request
in one cycle and the functional request path gains one gate. The write
data of the test is formed in the collar from the value, the background
and the address bit 0, so two nets per wrapper carry the pattern.

The expected word follows each read through three stages of four
registers (read, value, background, address bit 0), the wrapper's own
latency from request to read data. The compare is taken in groups of eight
bits into mismatch registers, which a sticky fail register then joins, so
the reduction after the read data register has a cycle of its own. The
compare covers exactly the bits that the function reads, which are the
bits that keep a read capture after synthesis: 42 of a track word (37:0
and 51:48), 38 of a cluster word (37:0) and all 32 of an accumulator word.
No capture register is added on the macro outputs, whose read captures
are the block's worst paths. The remaining 296 output bits, 22 of each
track word and 26 of each cluster word, are written but not compared, and
a fault in one of them cannot change a candidate.

11.2 Sequence and timing
------------------------

Each background takes 2,560 operations, 10 for each of the 256 addresses
(interface specification, section 10.1). A 64-word collar drops the
requests above address 63, and the two-port collar reads on port A and
writes on port B, one operation a cycle, so a read never meets a write to
its address on one edge. The run takes the cycles in the table below,
where ``w`` is the cycle in which the start write is done in the core.

.. table:: Cycles of a run

   ================  ===================================================================
   Cycle             Event
   ================  ===================================================================
   ``w``             the start is accepted in ``pfl_regs``
   ``w + 1``         busy is 1, the start register of ``pfl_regs`` goes to the controller
   ``w + 2``         the controller's start register is set
   ``w + 3``         the run bit is 1 at the controller's output
   ``w + 4``         the first operation at the controller's output
   ``w + 5123``      the last of the 5,120 operations at the controller's output
   ``w + 5129``      the last compare has reached the fail registers of the collars
   ``w + 5131``      the controller's finish and fail registers are set, the run bit is 0
   ``w + 5132``      done is 1 and busy 0 in ``MBIST_STATUS``
   ================  ===================================================================

The controller holds the run for seven cycles after the last operation,
one more than the collars need. The fail bits of the status are the
controller's registers, loaded once at the end of the run.

11.3 Start rules
----------------

``pfl_regs`` accepts a start write only when no event is in flight. A
counter of the cycles since the last accepted event start holds at
``L + 1``, where ``L`` is the latency (224, or 256 with one lane), and a
start is accepted only with the counter at ``L + 1`` and no event start in
the same cycle. An event start needs the run to be over, so the two starts
are exclusive, and an assertion in ``pfl_regs`` checks it. While busy is
1, start markers and valid items are counted as ignored and stray by the
counters' existing rules. The touched flags of the accumulators mask the
test data left in the SRAMs, and the stores are written before they are
read in every event, so the first event after a run is processed as after
a reset.

11.4 Clock gating and reset
---------------------------

The controller's registers sit behind a clock gate whose enable is its
start register, its run state and its finish pulse, and each collar's
behind a gate enabled by the command's run bit and the collar's select
register. Outside a run only the controller's two start registers are
clocked. Every test register has the core reset, so a core reset stops a
run and clears the status, and a reset of the APB side alone does not
reach them.

11.5 Size
---------

Synthesis gives 111,097 cells and 1,747,376 um2 of standard cells, against
108,312 cells and 1,706,064 um2 in release 1.2 (run sy20). The design
with ECO 1 and without the memory test gives 1,701,303 um2, so the memory
test adds 46,072 um2 before placement and buffering.

11.6 Layout
-----------

The floorplan, macros, pins and grid are those of release 1.2. Before the
first global placement, each collar's compare registers are set in a row
of its macro's channel, every register that drives an SRAM input pin is
set at its pin on the pin side, stacked outward every other row where
pins lie close, and the controller's registers are set in a block at the
middle of the core between the bands. All are held through both global
placements, and the registers at the SRAM pins are also held while the
tree stage legalizes its moved clock gates and buffers; those that the
tree stage's timing repair moved by more than 20 um are set back to their
places before its last legalization. During both global placements the
channels between the two cluster-store macros of bank 3, whose east end
meets the die edge, and of bank 0, whose west end does, are fences that
hold only the two wrappers' registers, clock gates and the logic between
them. At bank 3 no other unit's gated clocks are then placed there and no
clock trunk needs the 10 um strip between the inner-row macro and the die
edge. Bank 0's channel opens to the core only through the 110 um gap at
its east end, and without the fence the placement filled it with other
write queues and the binner's item registers, whose nets overflowed that
gap (run record *Release 2.2*). The route stage goes on to detailed
routing while the global route's worst end is above -2.0 ns and its total
above -50 ns. Run record *Release 2.0 layouts*
gives the runs that led to these rules.
