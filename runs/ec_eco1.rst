.. ===========================================================================
.. ec_eco1.rst : ECO 1 layouts and checks, runs ec1 to ec7, sl1, lg1, ck1, r14, rel14
.. ===========================================================================

==============================================
ECO 1 layouts and checks (runs ec1 to ec7)
==============================================

ECO 1 turns status counter slot 7 (0x11C) into ``BANK_CONFLICTS`` on the
spare cells of the release 1.2 layout, in the metal and via layers alone
(specification, section 10). Runs ec1 to ec7 are ``make eco1-layout`` on
the patched netlist of ``make eco1-synth``. Each mapped the patch onto the
spares, made the connections, and ran an incremental global route (4.5 s)
and a detailed route of the changed nets on the 1.2 database (route stage
36 s, final stage 26 s). Every run ended with 0 router violations and 0
antenna violations, so the runs differ only in their timing, which is the
flow's own extraction, setup at the slow corner and hold at the fast one.
Runs ec1 to ec6 were made on uncommitted versions of the layout stage
before commit aa07be9, which holds ec7. Runs sl1, lg1 and ck1 were made on
the layout of ec7 at commit 1bb105d.

The read data of the APB interface crosses from the core to the APB side
under a ``set_max_delay`` of 6.4 ns from the APB side's held registers.
The bound also covers the counters' clear paths. The release meets it
with only 0.3 to 0.6 ns on its worst ends, 0.345 ns at the worst
(``u_regs.counter[36]``), and that bound decided the layout.

1 Mapping
=========

The patched netlist adds 18 registers (``u_acc_arb.inc_bank_conflicts``,
``u_regs.bank_conflict`` and ``u_regs.counter[112]`` to ``[127]``), which
the mapping script checks before it maps anything. The event register
loads the OR of the two banks' second-entry valids. Both terms were found
in the 1.2 layout netlist by random simulation of both netlists, 4,096
patterns from the same register values, so the cluster compare did not
have to be built again. The script printed the lines below (run ec7).

.. code-block:: text

   eco1_patch: event cone registers about 2158, 1371 um, event register in group grid64
   eco1_patch: bank term _061996_ (73 of 4096 patterns) is _062127_ of the layout, among 2 equal nets
   eco1_patch: bank term _061991_ (59 of 4096 patterns) is _062128_ of the layout, among 1 equal nets
   eco1_patch: address decodes bits 11 to 8 _001573_, bits 7 to 5 _027058_, bits 1 to 0 net23644, bit 3 u_apb_if.addr_held[3]
   eco1_patch: read bit 10 joins at _062382_ (data) by nor2b, 187 um from the counter, slack 0.964 ns in the release, best of 40
   eco1_patch: read bit 0 joins at _062265_ (data) by or2, 241 um from the counter, slack 1.396 ns in the release, best of 20
   eco1_patch: clear from net15662 (high), slack 1.477 ns in the release
   eco1_patch: 123 spare cells used in 15 groups, 105 new nets, 364 connections

The event wire runs about 2.2 mm west along the row below the north band,
repeated by the ``buf_2`` of grid groups grid63 to grid55, about 205 um
apart, into the second event register in counter group counter1. The
counter takes counter groups counter3 and counter4, and its clear comes
from ``net15662`` of the existing clear tree through an inverter pair in
each of the two groups, eight loads on each branch. The reset pins of the
18 flip-flops move from the tie net to nets of the core reset tree with
free fanout, the nearest first (``net19533``, ``net19611``, ``net19612``,
``net19539``, ``net19440``, ``net19467``, ``net30418``, ``net30498``,
``net39959``).

The read data of slot 7 is 0 in release 1.2, so each count bit joins the
register unit's read multiplexer beside the counter as the term (slot
select AND count bit), inside the read data and ahead of the read data
register's load condition. For each bit the script simulated every net of
the read data register's input cone with the term joined, kept those that
equal the patched next state in every pattern, and took the one with the
most release slack left after its detour, counted at 1.5 ns a millimetre.
Fifteen bits join by ``nor2b`` and bit 0 by ``or2``, and the select terms
and joins stand in counter1 and counter2. The slot select is built beside
the counter from decodes that the release already carries south, and only
address bits 4 and 2 are decoded north, in general group apb1, and cross
the macro row once. The placement of the new nets is shown below.

.. figure:: ../doc/pictures/eco1.png
   :alt: new nets of ECO 1 over the layout and spare groups

   New nets of ECO 1 (blue) over the placed cells and spare groups, run ec7

2 Runs ec1 to ec7
=================

Run ec1 joined the read bits at the read data register's load multiplexer
north of the macro row, through the ``a21o`` cells of readout group
readout1, and decoded the slot at apb1 from ``_026927_`` tapped south. The
crossing missed by 5.162 ns, because the ``nand4_1`` that drives
``_026927_`` took a long load and its slew reached 3.4 ns. The ``clk``
group missed by 1.890 ns, and the counter carry by 0.694 ns, since the
counter's flip-flop outputs drove 0.36 pF north. Hold missed by 0.019 ns at the
second event register, which stood in grid55, whose clock arrives 0.49 ns
earlier than the counter's.

Run ec2 joined the read bits south by ``xor2`` beside the counter. The
select still came from ``_026927_``, with a north ``nand3``. The
crossing missed by 0.853 ns, as the ``xor2`` landed on read data
paths with 0.43 ns of slack, and hold by 0.008 ns. Run ec3 chose the
``xor2`` joins by release slack and missed the crossing by 0.525 ns, now
on the select path, where ``_026927_`` and a ``nor2`` drove 8 loads.

Run ec4 went back to ``a21o`` joins north, chosen by slack, with the count
bits buffered across the row. The joined nets lay far south and their
detours cost 3.302 ns on the crossing. With the select decoded from the
address registers north, every bit missed by 0.2 to 1.8 ns, since the
output of ``addr_held[9]`` then drove 0.284 pF with a slew of 1.79 ns.

Run ec5 settled the select on the decodes that the release carries south
and a north ``nand2`` of bits 4 and 2. It also moved the second event
register into counter1, which shares the counter's clock region, and hold
was met from then on. With south ``xor2`` joins, 5 crossing ends missed, the worst by 0.525 ns at bit 10 (``xor2`` and its detour). Run
ec6 chose the join cell by the polarity of the joined net (``nor2b``,
``or2`` or ``xor2``) and allowed for the detour. Only ``u_regs.counter[36]``
missed, by 0.028 ns, since the clear tree's root and the output of
``addr_held[2]`` had taken new loads. Run ec7 takes the clear from the tree
net with the most slack (``net15662``, 1.477 ns in the release) and taps
bits 4 and 2 on their buffered nets. Every flow group is met. The figures
of the seven runs are listed in the table below.

.. table:: Runs ec1 to ec7, flow timing

   ====  ====================================  ==============================  ==============  ==========
   Run   Read join and select                  Crossing, 6.4 ns bound (ns)     ``clk`` (ns)    Hold (ns)
   ====  ====================================  ==============================  ==============  ==========
   ec1   ``a21o`` of readout1 north, select    -5.162                          -1.890          -0.019
         at apb1 from ``_026927_``
   ec2   ``xor2`` south, ``_026927_`` and a    -0.853                          --              -0.008
         north ``nand3``
   ec3   ``xor2`` south by release slack       -0.525                          --              --
   ec4   ``a21o`` north by slack, bits         -3.302, then -0.2 to -1.8       --              --
         buffered across the row
   ec5   ``xor2`` south, south decodes and a   -0.525 (5 ends)                 --              --
         north ``nand2``
   ec6   cell by polarity, detour allowance    -0.028 (``counter[36]``)        --              --
   ec7   as ec6, clear from ``net15662``,      +0.148 (``rdata_held[10]``)     +0.041          +0.024
         bits 4 and 2 on buffered nets
   ====  ====================================  ==============================  ==============  ==========

A dash marks a group that the run did not report as failing. In ec7 the
worst ``clk`` end and the worst hold end are ends of the release
(``u_neutral.neu_valid[0]`` and ``pwdata_q[4]``), and the release's flow
timing reads +0.345, +0.060 and +0.024 ns on the same three groups.

3 Sign-off runs sl1 and lg1
===========================

Run sl1 is ``signoff run signoff/pfl_linker_eco1.toml --only
slack,electrical,frozen,routing,antenna,placement`` on the layout of ec7.
Every group passed, as the lines below show.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 166 s
   PASS  frozen       7 of 7 items passed, 305 s
   PASS  electrical   19 of 19 items passed, 310 s
   PASS  slack        42 of 42 items passed, 313 s
   PASS  routing      6 of 6 items passed, 775 s
   figures: ... cell_area_um2=2.1683e+06 wire_length_um=8.9931e+06 period_ns=6.451 setup_slack_ns=0.12472 hold_slack_ns=0.047486

The frozen comparison found no cell added, removed, moved or resized, and
374 nets rerouted. Setup at the slow corner is +0.125 ns, hold at the
fast corner +0.047 ns and setup in the shift mode +17.061 ns. The slack of
the new paths on the sign-off's parasitics (``make eco1-paths``) is listed
in the table below, the worst of each kind at the slow corner for setup
and recovery and at the fast corner for hold and removal.

.. table:: New paths on the parasitics of run sl1

   ==============================  ==========  =========  =============  ============
   Paths into                      Setup (ns)  Hold (ns)  Recovery (ns)  Removal (ns)
   ==============================  ==========  =========  =============  ============
   event register (grid64)         2.454       0.510      4.334          0.552
   second event register           2.750       0.646      1.856          1.204
   counter bits                    0.934       0.342      1.316          0.576
   read data bits 0 to 15          0.179       0.223      --             --
   ==============================  ==========  =========  =============  ============

Run lg1 is ``signoff run signoff/pfl_linker_eco1.toml --only
design,bench,equiv,rtl,crossings,structure,gatesim`` on the same layout.
Every group passed: equivalence 6 of 6 against the resynthesized patched
netlist, with the spares' own names for the new registers, rtl 7 of 7,
crossings 6 of 6, structure 7 of 7 and gate-level simulation 20 of 20. The
bench figures are 3,280 cycles, an event interval of 128 cycles and a
latency of 224. As in the base sign-off, 1,322 of the 55,055 compare
points of the rtl check, the lanes' distance registers, rest on 20,000
random cycles and not on a proof.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 163 s
   PASS  gatesim      20 of 20 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 858 s
           note: not a full proof: 1322 of 55055 compare points rest on 20000 random cycles (...)

4 Project checks, run ck1
=========================

Run ck1 is the project's checks of the ECO layout. The mask comparison
(``make eco1-masks``, 314 s) XORed every layer of the ECO's GDS with the
base GDS and found eight layers changed, all of them allowed. Metal1 and
every base layer are equal.

.. code-block:: text

   Metal2.drawing          10/0        763.807      1026      0  yes
   Metal3.drawing          30/0       2621.716      1009      0  yes
   Metal5.drawing          67/0       1308.355       237      0  yes
   PASS masks: 8 layers differ, all of them allowed

The changed layers are listed in the table below with their XOR area.

.. table:: Masks changed from release 1.2 (run ck1)

   ========  ==============
   Layer     XOR (um2)
   ========  ==============
   Metal2    763.8
   Via1      10.5
   Via2      44.5
   Metal3    2,621.7
   Via3      19.8
   Metal4    1,113.5
   Via4      12.1
   Metal5    1,308.4
   ========  ==============

The clock-trunk report passed with 894 trunk nets on Metal4 and Metal5 at
double spacing, and the reserved-track report found no shape on the 69
groups. The scan shift passed on 8 chains of 17,067 flip-flops over 4,280
shifts, so the chains and their order are those of release 1.2. The
four-state reset simulation of the ECO's routed netlist failed, as section
7 describes.

The wire comparison with the 1.2 DEF (``make eco1-wires``, commit
9f869f3) counts 105 new nets and 277 existing nets whose routing changed,
115 of them touched by the edit and 162 moved by the router. The
sign-off's frozen comparison counts 374 rerouted nets by its own rule.

5 Before and after
==================

The ECO layout is compared with release 1.2 (run r13) in the table below.

.. table:: Release 1.2 and ECO 1

   ======================================  ==================  ==================
   Figure                                  1.2 (r13)           ECO 1 (sl1)
   ======================================  ==================  ==================
   setup slack, sign-off (ns)              +0.125              +0.125
   hold slack, sign-off (ns)               +0.048              +0.047
   shift setup slack (ns)                  +17.06              +17.061
   crossing bound, flow (ns)               +0.345              +0.148 (ec7)
   placed cells                            130,563             130,563
   spare cells                             1,701               1,701
   of which used                           0                   123
   cells added, removed, moved, resized    --                  0, 0, 0, 0
   standard-cell area (um2)                2,168,282           2,168,282
   nets                                    130,189             130,294
   nets rerouted, sign-off                 --                  374
   wire length (m)                         8.983               8.993
   ======================================  ==================  ==================

The wire of the 382 new and rerouted nets is listed by layer in the table
below.

.. table:: Wire of the changed nets (um)

   ========  ==========  ==========  ==========
   Layer     1.2         ECO 1       Change
   ========  ==========  ==========  ==========
   Metal1    0           0           0
   Metal2    16,761.8    17,371.1    +609.4
   Metal3    53,783.6    61,724.8    +7,941.2
   Metal4    33,067.8    34,453.2    +1,385.4
   Metal5    57,879.0    58,600.4    +721.4
   total     161,492.2   172,149.6   +10,657.4
   ========  ==========  ==========  ==========

The spare cells used are listed by group in the table below, from the
spare table of the ECO layout.

.. table:: Spare cells used by group

   ======================  ==========  ======
   Groups                  Cells each  Used
   ======================  ==========  ======
   counter3                41          38
   counter4                41          35
   counter1                41          20
   counter2                41          17
   apb1, grid64            19          2 each
   grid55 to grid63        19          1 each
   total, 15 groups                    123
   ======================  ==========  ======

6 Whole sign-off and release, runs r14 and rel14
================================================

Run r14 rebuilt release 1.3 on a freshly installed machine from a clean
clone of commit fa3f54d with an empty home folder. ``make synth layout``
(689 s) wrote the release 1.2 DEF again, equal to that of r13 by SHA-256
(``cefcc284...``), and ``make eco1-rtl eco1-synth eco1-layout eco1-masks
eco1-handoff`` (1,740 s) wrote the ECO DEF equal to that of ec7
(``60e72ac8...``), passed the mask comparison (8 layers differ, all
allowed) and every hand-off check of the 1.3 views. ``signoff run
signoff/pfl_linker_eco1.toml --record`` (1,240 s) then ended in SIGNOFF
PASS with 31 checks passed and levels, faults and record not applicable:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 551 s
   PASS  power        4 of 4 items passed, 662 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  lvs          12 of 12 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1218 s
   PASS  rtl          7 of 7 items passed, 1226 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS pfl_linker_eco1: 31 passed; not applicable: levels, faults, record

Its goals are met: cells added, removed, moved and resized 0 each, power
64.252 mW against at most 84.0 (64.250 mW in r13), the bench's event
interval of 128 and latency of 224 cycles, and the outline's area and
ratio. Setup is +0.125 ns at the slow corner, hold +0.047 ns at the fast
corner in both modes, recovery +0.191 ns, static drop 0.097% on VDD and
0.153% on VSS, 374 nets rerouted by the frozen comparison's rule. Its 17
figures were written to ``runs/signoff.csv`` under ``pfl_linker_eco1``
and committed (ae51108). The project's checks in the same clone gave the
results of ck1: scan shift PASS (8 chains), clock-trunk report PASS (894
nets), reserved-track report PASS, and the reset simulation fails as in
section 7. ``make eco1-paths`` on r14's parasitics gave the same slack of
the new paths as on sl1's (section 3), and ``make eco1-wires`` the same
105 new and 277 rerouted nets (section 5), as the layout is the same.

Run rel14 is ``signoff run signoff/pfl_linker_eco1.toml --release`` in the
same clone at commit ae51108 (1,313 s). It ended in SIGNOFF PASS with 32
checks passed, the record's 19 items among them, every recorded figure
within its bound of the committed record; levels and faults were not
applicable. The excerpts are ``r14_signoff.txt`` and ``r14_release.txt``.

7 Failed and not checked
========================

* The four-state reset simulation of the ECO's routed netlist fails.
  ``scan_out[0]`` to ``[4]`` and ``[6]`` stay unknown after reset, because
  those chains end on SRAM read captures without reset, whose macros hold
  unknown data in the simulation. The same holds on the release 1.2
  netlist, whose own reset simulation runs on the RTL. The ECO keeps the
  chains and their ends, and the row ``eco1_reset_sim`` of
  ``signoff/pending`` stays open.
* The kit's extra DRC rules are outside the sign-off. Run xd4 (``make
  eco1-drc-extra`` in the clone of r14, 8,593 s) found 12,294 markers on
  the ECO's GDS, 12,288 of ``metal1_pin_Offgrid`` inside the single-port
  SRAM macros and 6 of ``M2.c1`` inside the two-port SRAMs' cell
  ``RM_IHPSG13_2P_ROWDEC6``, and none in the block's own wiring; run xd3
  (``make drc-extra`` on the rebuilt 1.2 GDS, 8,521 s) found the same.
* Runs sl1 and lg1 ran groups of the sign-off only; power, IR drop, DRC,
  LVS, the rebuilt views, the coverage and mutant checks and the goals
  were run on the ECO layout in r14 and rel14 (section 6).
* The router moved 162 nets beside the changed ones (section 4). They are
  timed, extracted and checked by the whole sign-off like every other
  net, but no check of their own compares them with release 1.2 beyond
  the wire comparison.
