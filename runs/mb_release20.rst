.. ===========================================================================
.. mb_release20.rst : release 2.0 layouts, runs sy20, pl20 to pl27, r20
.. ===========================================================================

==================================================
Release 2.0 layouts (runs sy20, pl20 to pl31, r20)
==================================================

Release 2.0 adds the memory test (specification, section 11) and carries
the counter of ECO 1 in the RTL. It is a new base layout on the floorplan
of release 1.2: outline, macros, pins, grid and keep-outs are unchanged,
and the placement, tree, routes and spare pool are built again. Every run
below used ``LAYOUT_THREADS=8``. Runs pl21, pl22 and pl26 were made on
uncommitted versions of the placement script, and pl24 was routed in a
copy with the route gate opened.

1 Synthesis (run sy20)
======================

Synthesis of commit f0face5 gave 111,097 cells and 1,747,376 um2 of
standard cells, against 108,312 cells and 1,706,064 um2 for release 1.2.
The RTL with ECO 1 and without the memory test gives 1,701,303 um2, so the
memory test adds 46,072 um2 before placement, and 546 registers (17,502
against 16,956) and 15 clock gates (166 against 151).

.. table:: Synthesized cells (runs r13 and sy20)

   =============================  ===========  ===========  ============  ============
   Class                          1.2 cells    2.0 cells    1.2 um2       2.0 um2
   =============================  ===========  ===========  ============  ============
   registers (``dfrbpq``)         16,956       17,502       830,709       857,533
   clock gates                    151          166          4,658         5,120
   logic and buffers              91,191       93,415       870,698       884,723
   standard cells                 108,298      111,083      1,706,064     1,747,376
   =============================  ===========  ===========  ============  ============

The register count and area come from the synthesis cell report. The
collars' rows of the three-stage expected word, the mismatch groups and
the command registers make most of the new registers.

2 Placement and global route
============================

The runs are listed in the table below with the global route's worst and
total setup slack before and after the route stage's repairs, and what
each changed.

.. table:: Layouts of release 2.0

   ======  =========  ==================  ==================  ==============  ==================================================
   Run     Commit     GR WNS (ns)         GR TNS (ns)         Final           Change
   ======  =========  ==================  ==================  ==============  ==================================================
   pl20    f0face5    -2.578, -1.067      -19.9, -13.4        stopped         placement of 1.2, collars free
   pl21    --         -1.528, -2.321      -57.6, -63.1        stopped         every collar register held in the channel
   pl22    --         -1.795, -2.357      -85.4, -112.9       stopped         only the compare registers held
   pl23    89aae58    -1.562, -0.445      -266.9, -8.6        -0.037 flow     input registers held at their SRAM pins
   pl24    fc645d3    -1.013, -0.873      -42.6, -25.8        +0.024 flow     chains end on reset registers; gate stop
   pl25    878f518    -0.151, -0.894      -0.6, -21.6         +0.024 flow     controller held in the middle, gate at -50 ns
   pl26    --         -1.340, -0.315      -12.2, -2.8         +0.045 flow     input registers stacked, every other row
   pl27    3f6dfa3    -1.638, -0.914      -24.0, -15.0        +0.030 flow     pin registers held while the tree legalizes
   ======  =========  ==================  ==================  ==============  ==================================================

Run pl20 kept the placement script of release 1.2. Its worst end was the
write data of a north-band cluster store, where the collar's multiplexer
(an ``o21ai_1``) drove 0.206 pF to the input register with a slew of
3.06 ns, and a capture of the same macro read its SRAM through a
``max_cap`` buffer 0.201 pF away (-0.629 ns). Only 96 of the 536 read
captures were still reached without a buffer when the capture step ran
(182 in release 1.2), as the collar's compare and the controller drew
them and the collar toward the core.

Holding every collar register in the channel (pl21) made it worse. The
select register and the pattern registers then stood in the channel while
the input registers of the inner-row macros stood on the core side, under
their macro, so the select reached them round the macro column
(``test_sel`` to ``mem_din[9]`` of cluster store 1/3, -2.321 ns, a
``buf_1`` driving 0.529 pF). Holding only the compare (pl22) showed the
cause: ``mem_din[13]`` of cluster store 1/0 stood at y 1,478 um under its
macro (1,532 to 1,596 um), whose pins face north, and its multiplexer at
y 1,637 in the channel, so the wire ran round the column and back (a
``buf_1`` at 0.544 pF, -2.357 ns).

Run pl23 holds every register that drives an SRAM input pin at its pin,
on the pin side, one row beyond the read captures
(``flow/collars.tcl``), and the global route came to -0.445 ns worst and
-8.6 ns total. Its routed layout met the sign-off's timing (setup +0.116
ns, hold +0.036 ns, ``--only slack,electrical``), while the flow's own
extraction gave -0.037 ns.

The new scan stitching moved the end registers of the chains (pl24), and
the global route's total fell to -25.8 ns at -0.873 ns worst, past the
route stage's gate of -10 ns. Routed in a copy with the gate opened, the
layout ended at +0.024 ns on the flow's extraction and at +0.147 ns setup
and +0.073 ns hold in the sign-off. Run c1 of release 1.2 had closed from
-44 ns in the same way, so the gate's total moved to -50 ns and the worst
end stays at -1.0 ns. Run pl25 also holds the controller's 49 registers
in the middle of the core between the bands (they had followed the
register unit to x 2,330 um, y 465 um). Its global route before the
repairs was the best of all (-0.151 ns), and the repairs on the global
routes took it to -0.894 ns before detailed routing recovered it.

3 Clock slew of the pin registers (runs r20, pl26, pl27)
========================================================

The whole sign-off of pl25 (run r20) failed the clock slew limit at the
typical corner on one gated clock net.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 530 s
           fail slew/func/typ_1p20V_25C: 185.93 ps (at most 150), g_bank[0].u_acc_bank.u_sram.read_addr[7]$_DFF_P_/CLK; 8 of 17614 pins over

The read address register had been placed at its pin below accumulator 0
(y 1,024 um) and was at y 1,251 um above the macro after the tree stage:
the tree had moved the wrapper's capture and collar clock gates to the
same spot, and legalization pushed the register 227 um to the nearest
free site. All address and control pins of a macro lie within about
25 um. Run pl26 stacks such registers outward every other row instead of
setting them side by side. Its global route improved to -0.315 ns worst
and -2.8 ns total, but the tree stage still moved a cluster-store read
capture by 159 um, and the limit failed at 4 pins (193.58 ps). Run pl27
holds every register at an SRAM pin in place while the tree stage
legalizes, so the moved clock gates and tree buffers take the free sites.

Run pl27 reached -0.914 ns worst and -15.0 ns total at global route and
+0.030 ns setup and +0.010 ns hold on the flow's extraction. The tree
stage held 1,844 registers at SRAM pins. The sign-off groups clocks,
slack and electrical passed (16 of 16, 42 of 42 and 19 of 19 items),
with setup +0.132 ns and hold +0.019 ns.

4 Sign-off of run r20
=====================

Run r20 is ``make signoff`` on the layout of pl25 with the hand-off views
of commit 79f28f5. It ended in SIGNOFF FAIL with 28 checks passed. Besides
the clock slew it failed the record comparison, whose figures were still
those of release 1.2, and it left the cell-area goal open at
2,236,032 um2. Setup was +0.041 ns, hold +0.059 ns, scan shift setup
+17.47 ns, power 63.977 mW, static drop 0.156%, DRC 0 and LVS 12 of 12.
The bench passed 16 of 16 items and gate-level simulation 24 of 24,
coverage was 99.60% of lines and 96.86% of branches, and the mutants 27 of
30 and 16 of 20.

5 Verification (runs tb20 and fb20)
===================================

Run tb20 is the sign-off's bench, coverage and mutant checks on commit
df5013e, with the runs ``mbist`` and ``modes`` added (verification plan,
sections 4.2 to 4.4). The bench passed 16 of 16 items, all 12 runs in
14.5 s, with coverage of 99.60% of lines and 96.86% of branches, and the
mutants 27 of 30 and 16 of 20. Every mutant drawn in ``pfl_mbist``, the
collars and the start logic was caught. Fourteen changed copies of the RTL
or bench, each breaking one rule, failed at least one run.

Run fb20 is the project's fault bench and register bench on commit
805ac55. The fault bench passed 17 of 17 cases in about 8 s, and each of
its 13 faulted cases failed without its fault. The register bench made
398 checks, and 14 changed copies of ``pfl_regs`` each failed one
(verification plan, section 9).

6 Power of the memory test (run mp27)
=====================================

Run mp27 is ``make mbist-power`` on the layout of pl27: the sign-off's
power and drop groups with the activity of the fault-free memory test
run, from 20,735 to 54,335 ns of the bench run ``mbist``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 457 s
           note: activity is counted from 20735 to 54335 ns of the run's 95712.1
   PASS  ir           2 of 2 items passed, 737 s
   figures: power_mw=91.084

The run drew 91.084 mW, 43.05 mW of it in the SRAMs (3.49 mW on the
workload), 26.08 mW in the registers and 14.82 mW in the clock tree. The
static drop was 0.137% on VSS and 0.12% on VDD (1.65 and 1.40 mV).

7 Release sign-off (runs r21 and ci20)
======================================

Run r21 is the release build: a clean clone of commit 26a5ae7 with an
empty home folder, ``make synth layout handoff`` (its DEF equal to pl27's
by SHA-256), then ``signoff run signoff/pfl_linker.toml --record``, the
fault and register benches and the project checks. The sign-off's mutant
check could not start one of its runs under the load of the test command
that ran beside it, and reported an error rather than a verdict.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 75 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=config.sh: Text file busy

Every other check passed, and the goal ``cell_area_um2`` was open at
2,233,552 um2. Run r22 is the same whole sign-off with ``--record`` on the
build of r21, run alone. It ended in SIGNOFF OPEN with 28 checks passed
and only the goal ``cell_area_um2`` open (``runs/r22_signoff.txt``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 512 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail cell_area_um2: 2.2336e+06 (at most 2.1e+06)
   SIGNOFF OPEN pfl_linker (not signed off): 28 passed; open: goals; not applicable: lock, frozen, levels, faults, record

Setup was +0.132 ns, hold +0.019 ns, scan shift setup +16.98 ns, power
64.376 mW, static drop 0.145% (VSS) and 0.08% (VDD), DRC 0 and LVS 12 of
12. The lock check has nothing to compare in a clone without the locked
limits beside it, and passed in run r20 on the same limits file.

The project checks of r21 passed (scan shift, reset simulation of the RTL
and of the routed netlist with ``scan_out`` compared, reserved tracks,
floorplan, pin comparison, the fault bench 17 of 17 and 13 of 13 without
their faults, the register bench) except the clock-trunk report.

.. code-block:: text

   FAIL clock trunks: 43.04 um and 12 vias off Metal4/Metal5 in 3 groups, 0 nets without double spacing, 0 unrouted
   PASS reserved tracks: no Metal5 shape on the 69 reserved groups
   check_pins: PASS 498 pins with 601 shapes equal to views/release-1.3/pfl_linker.lef

Run ci20, the test command on a clean clone of commit 26a5ae7, failed at
the same report after 2,134 s, as ``signoff/pending`` did not yet list it.
The three nets are trunks of gated clocks of the sweep and of lane 1,
whose tree buffers stand in the south band's channel below cluster store
1/3 (y 177 to 196 um) and are reached through the 10 um strip between
that macro and the east die edge, on Metal2. The trunk stage's six rounds
close Metal3 to the rerouted nets. A trial on pl27 that also closed
Metal2 left the three nets unrouted after round 5, so the strip holds no
free Metal4 track under the trunk rule. The item is listed in
``signoff/pending``, and run ci21 repeated the test command with it
listed: it passed on a clean clone of commit ab1c6e1 with an empty home
folder in 2,340 s, with the line ``report-trunks: fails, listed in
signoff/pending under clock_trunks``.

8 Clock trunks of the channel of cluster bank 3 (runs pl28 to pl31)
===================================================================

The trunk report of pl27 counted every clock net that crosses the 10 um
strip between cluster store 1/3 and the east die edge (x 2,765.5 to
2,775.8 um, y 260 to 316 um) in the routed DEF, against the same strip of
release 1.3 (run rel14), with a script outside the repository that reads
the DEF's routes. The channel below the macro was counted by the clocks
of the registers placed in it.

.. table:: The channel of cluster bank 3 and its strip

   ======================================  ==========  ==========  ==========
   Figure                                  1.3         pl27        pl31
   ======================================  ==========  ==========  ==========
   clock nets in the east strip            3           13          0
   gated clocks of registers in channel    11          31          7
   leaf nets of registers in channel       60          153         44
   sweep and lane registers in channel     --          440         0
   ======================================  ==========  ==========  ==========

In pl27 the timing-driven placement had filled the channel with 333 lane
carry registers and 107 registers of the sweep's delay line, each group
behind its own clock gate. Their trunks came from the core north of the
macro and took the strip, where a trunk needs a Metal4 track with both
neighbours clear and about 21 tracks exist. The strip beside the south
track column at the west edge carried 6 clock nets, and the north band's
west strip none.

Run pl28 (``flow/channels.tcl``) makes the channel an exclusive region
during both global placements, whose group is the two wrappers'
registers and clock gates (296 cells) and the 375 logic cells that lie on
paths between them within eight levels; it is taken away before the
repairs. A first trial with the registers alone left the wrappers' logic
outside the channel and read -0.13 ns at placement, and was stopped. In
pl28 the channel held only the wrappers' cells, no clock net crossed the
strip, and the trunk stage passed at its first round. The global route
read -0.412 ns worst and -0.8 ns total after the repairs (its figure
before them was not kept), against -0.914 and -15.0 ns in pl27. The
sign-off groups passed slack (setup +0.131 ns, hold +0.007 ns) and
electrical, but clocks failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 485 s
           fail slew/func/typ_1p20V_25C: 187.95 ps (at most 150), u_cluster_store.g_parity[1].g_bank[1].u_sram.rdata[32]$_DFF_P_/CLK; 8 of 17614 pins over

The timing repair behind the tree had moved that read capture 156 um to
the core side of cluster store 1/1, and a track-store capture 209 um, so
that their gated clock nets crossed their macro; 23 registers at SRAM
pins moved more than 20 um in that repair. Run pl29 held them in place
through the repair: none moved, but the repair then took another course
and a queue register of the cluster binner ended 2.253 ns short at the
global route behind a net of 0.338 pF laid round cluster store 1/0, and
the route gate stopped the run. Run pl30 let the repair run as in pl28
and set every moved register back (418, most by a few sites), which left
two overlapping and stopped the tree stage's placement check. Run pl31
sets back only the 23 that moved more than 20 um and legalizes them from
there (at most 17.6 um away afterwards). Its global route read -4.090 ns
before and -0.585 ns worst and -8.9 ns total after the repairs, the flow
gave +0.034 ns setup and +0.021 ns hold, the trunk stage passed at its
first round with 1,072 trunk nets, and the sign-off groups clocks, slack
and electrical passed (16 of 16, 42 of 42 and 19 of 19 items) with setup
+0.069 ns and hold +0.045 ns. Runs pl28 to pl30 were made in a copy of
0801f26 with the scripts as described; pl31's scripts are those of
be2c4e1.

9 Release sign-off of the mended layout (runs r23, r24, mp31, ci22)
===================================================================

Run r23 is a clean clone of be2c4e1 with an empty home folder and a
cleared environment, built with ``make synth layout handoff`` at eight
threads. Its DEF equals pl31's by SHA-256 (3c4f27d7). The clone was then
brought to 5742fcb, which adds pl31's views and pictures and the renewed
pending rows and changes no input of the layout, and run r24 is the whole
sign-off with ``--record`` on that build (``-j 7``, 1,546 s), whose
excerpt is ``r24_signoff.txt``:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  clocks       16 of 16 items passed, 796 s
   PASS  lvs          12 of 12 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 1253 s
   PASS  mutants      2 of 2 items passed, 1493 s
   PASS  ir           2 of 2 items passed, 1534 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail cell_area_um2: 2.2444e+06 (at most 2.1e+06)
   SIGNOFF OPEN pfl_linker (not signed off): 28 passed; open: goals; not applicable: lock, frozen, levels, faults, record

Setup was +0.069 ns, hold +0.045 ns, scan shift setup +17.830 ns, power
66.374 mW, static drop 0.136% (VSS) and 0.077% (VDD), DRC 0 and LVS 12 of
12, coverage 99.60% of lines and 96.86% of branches, mutants 27 of 30 and
16 of 20 with the survivors of r22. The project checks of the clone
(fault bench, fault bench without faults, register bench, floorplan,
reset simulation of the RTL, scan shift, both rule reports, reset
simulation of the routed netlist and pin comparison) all passed: the fault bench 17 of 17 cases and 13 of 13 failing without their fault, the register bench 398 checks. Run mp31,
``make mbist-power`` in the same clone, measured 91.164 mW during a memory
test run, 43.05 mW of it in the SRAMs, with a drop of 0.145% (VSS) and
0.129% (VDD).

Run ci22, the test command on a clean clone of 1e09fac (the scripts of
be2c4e1 and pl31's views) with a cleared environment and no sibling
folder, passed in 1,553 s with every project check passing, the
clock-trunk report among them (1,072 trunk nets).

10 Release 2.0 against release 1.3
==================================

The figures of release 2.0 (run r24, cells from pl31), of its first
layout (run r22, cells from pl27) and of release 1.3 (run r14, cells from
r13, which ECO 1 did not change) are compared in the table below.

.. table:: Releases 1.3 and 2.0

   ==================================  ==============  ==============  ==============
   Figure                              1.3             2.0, pl27       2.0, pl31
   ==================================  ==============  ==============  ==============
   setup slack, sign-off (ns)          +0.125          +0.132          +0.069
   hold slack, sign-off (ns)           +0.047          +0.019          +0.045
   shift setup slack (ns)              +17.061         +16.980         +17.830
   scan flip-flops                     16,956          17,502          17,502
   logic cells                         84,747          87,806          88,057
   repair buffers                      13,709          13,874          14,363
   hold buffers                        3,685           3,720           3,615
   clock tree cells                    3,246           3,812           3,515
   standard-cell area (um2)            2,168,282       2,233,552       2,244,444
   power, workload (mW)                64.252          64.376          66.374
   power, memory test run (mW)         --              91.084          91.164
   static drop, workload (%)           0.153           0.145           0.136
   static drop, memory test (%)        --              0.137           0.145
   wire, Metal2 (m)                    1.724           1.891           1.807
   wire, Metal3 (m)                    3.276           3.182           3.414
   wire, Metal4 (m)                    1.897           1.964           2.026
   wire, Metal5 (m)                    2.096           2.061           2.187
   global route, after repair (ns)     -0.444          -0.914          -0.585
   global route against final (ns)     0.569           1.046           0.654
   clock-trunk wire off rule (um)      0               43.04           0
   ==================================  ==============  ==============  ==============

The mended layout pays 0.063 ns of setup slack, 10,892 um2 of cell area
(most of it clock tree) and 2.0 mW against pl27; its hold slack and the
global route are better.

Not run with these runs: the kit's extra DRC rules on the 2.0 GDS and the
fault bench on the routed netlist (both run since, section 11), and
``--release``, which cannot pass with the cell-area goal open.

11 Checks after the release sign-off (runs lfb1, ci23, ci25, xd5, ci26)
=======================================================================

Run lfb1 (0e6f99c) is ``make layout-fault-bench`` on the routed netlist
of pl31 (DEF 3c4f27d7, the same layout as r23 and r24): both fault bench
targets with ``build/layout/pfl_linker.v`` in place of the RTL and the
bench's SRAM models in place of the kit's, timing off. All 17 cases
passed in 20 s, with the same ``MBIST_STATUS`` as on the RTL (0x0000 for
the good macros and for bits 40 and 50, which have no read capture,
0x3FFF inverted, and exactly the faulted macro's bit otherwise), and all
13 cases with a fault and an expected fail bit failed on their fail bits
alone without their fault, in 15 s. ``make ci`` and ``make signoff`` run
the target since 87bdda8.

Run ci23, the test command on 5d2bfed, stopped after 1,476 s while the
hand-off views were written (``ORD-0005 Cannot write
build/handoff/abstract_exact.lef: No space left on device``): the build
host's disk was full with the folders of earlier runs. No file of the
project was at fault; the folders were removed. Run ci25 is the test
command on a clean clone of 87bdda8, which runs the fault bench on the
routed netlist as well, with a cleared environment and an empty home
folder: it passed in 1,571 s, its DEF equal to pl31's by SHA-256
(3c4f27d7), the routed-netlist fault bench with 17 of 17 cases passed and
13 of 13 failed without their fault. A build with its sign-off folders
takes about 7 GB.

Run xd5 is ``make drc-extra`` on the final GDS of the r23 rebuild (layout
pl31, clone at 5742fcb), on four cores beside ci25 and ci26: 9,651 s. It
found 12,294 markers, the same as on releases 1.1 to 1.3 (xd2 to xd4):
12,288 of ``metal1_pin_Offgrid`` inside the kit's single-port SRAM macros
(4,096 in the four 256 x 64 and 8,192 in the eight 64 x 64) and 6 of
``M2.c1`` inside the kit's cell ``RM_IHPSG13_2P_ROWDEC6`` of the two-port
macros, and none in the block's own wiring (``drc_markers: PASS``). Run
ci26 is the test command on a clean clone of 94f09d8 with a cleared
environment and an empty home folder: it passed in 1,520 s.
