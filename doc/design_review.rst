.. ===========================================================================
.. design_review.rst : review findings of the plan and their closure
.. ===========================================================================

====================================
pfl_linker design review
====================================

1 Scope
=======

The implementation plan was reviewed against the requirements before
design work started, with concrete failing cases worked through the plan.
A second review of the plan added the cases S1 to S3, and the review of
ECO 1 added the cases E1 to E6, that of release 2.0 the cases B1 to B4,
that of the link and neutral capacity change the cases N1 to N6, the
reviews of the neutral schedule and of the full-event change the cases N7
to N21, that of the full-event schedule the cases G1 to G23, and that of
release 3.0 the cases H1 to H6 and T1 to T4. Each
finding below gives the failing case, its severity, the fix taken into
the specification and the test or run that covers it. Testbench runs are
named by their plusargs
(``test=forwarding`` and so on). Where a covering run has not yet been
made, the status says so.

2 Serious findings
==================

The serious findings and their closure are listed in the table below.

.. table:: Serious findings

   ====  ==============================================================  ========  ==============================================================  ==========================================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================================
   R1    Links to C, D, C in one bank: with every macro pin registered,  serious   Forward from every update in flight (distances 1 to 3),         ``test=forwarding`` (distances 1, 2, 3 and both lanes on
         the second C reads a stale sum or reads on the edge at which              youngest first; never read an address on the edge at which it   one cluster); assertion in ``pfl_acc_bank`` that no read
         it is written, and one track's pT is lost.                                is written.                                                     meets a write on one address; mutants on the compare
   R2    48 clusters of bins 0, 4, 8 and 12 in cycles 40 to 63 land in   serious   Cluster banks by {bin[0], slot[0]}; each write queue is at      ``test=banks``; binner assertions that the queues stay
         one macro with banks by bin[1:0]; the queue reaches 26 and the            most 4 and a bin is read two clusters a cycle (interface        within bound and writes finish before the first read
         window reads stale clusters.                                              specification, section 6.6).
   R3    A full event needs all 256 frame slots, but the first           serious   Cluster loading overlaps the last writes and issue starts at    ``test=full`` (uniform, four bins, all unlinked) and
         candidate reached the pins at about cycle 99.                             event cycle 78, so the first candidates are on the pins at      ``test=fullevent`` (8 tracks and 8 clusters a bin, 256
                                                                                   cycle 97. The neutral pass takes each bin as it closes and      candidates an event), with counts against the model and
                                                                                   fills every slot that the charged candidates leave free (N1);   ``NEUTRALS_DROPPED``
                                                                                   the fullest lossless events are derived from the model.
   R4    At 8 tracks and 8 clusters a bin, one bin of lookahead read     serious   Clusters load by bin pair, two a cycle from each of four        ``test=workload`` (one event every 128 cycles, no drops);
         from one macro overran the next event's sweep.                            banks, with two prefetch bins; the sweep ends by event cycle    model search for the longest sweep
                                                                                   196 for every event (interface specification, 6.6).
   R5    A link-window write in mid-event switched one shadow copy       serious   Two active copies by event parity, each loaded at its own       ``test=config``
         while the event was still linking, so one event mixed old and             accepted start from the committed set.
         new settings.
   R6    After ``rst_n`` alone, a request and acknowledge that idled     serious   Four-phase handshake idling at 0, reset state of each domain    ``test=resets`` (each reset alone in mid-traffic, an
         equal completed a write with no effect; after ``presetn``                 passed to the other, reset flag protocol of the interface       access during each reset and in the first cycle after each
         alone the core saw a phantom request.                                     specification, section 9.2.                                     reset ends)
   R7    With links on port A and B every cycle, no port was free for    serious   Neutral reads take a cycle in which the bank applies no link;   ``test=banks``, ``test=full`` and ``test=linkburst``;
         the neutral reads.                                                        links never wait for them.                                      assertion that no port is driven twice in a cycle
   R8    Reserved Metal5 groups cover a quarter of the Metal1 rails,     serious   Vertical Metal4 straps in the standard-cell area join every     sign-off grid and IR checks: pass, 0.107% drop, run so3;
         and a via stack there would put a pad on reserved tracks.                 rail and carry it to the Metal5 straps between the groups.      the reserved-track report: pass, run so3
   R9    A 120 um channel could not hold the wrapper registers, an       serious   A channel of about 180 um for wrapper registers and hold        cell report: channels 73.6 to 74.3% dense,
         8-deep queue and about 1,000 hold buffers.                                buffers at the macro pins; the placer may add other logic.      10,735, 2,992 and 12,582 cells, 70% of them
                                                                                                                                                   store, binner and lane logic; the specification
                                                                                                                                                   now allows it (held channels overflowed, runs
                                                                                                                                                   ch1, ch2); hold +0.036 ns, run cl1
   ====  ==============================================================  ========  ==============================================================  ==========================================================

3 Minor findings
================

The minor findings are listed in the table below.

.. table:: Minor findings

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   M1    An 11-bit phi difference gives 715 - (-715) = -618.             minor     12-bit difference, corrected by 1,440.                          ``test=limits`` (phi wrap); lane unit
                                                                                                                                                   tests
   M2    Clearing the touched flags of both parities would clear an      minor     Only the starting event's parity was cleared. Since the         ``test=forwarding`` (events of one parity),
         older event's sums while its neutrals are read.                           capacity change the flags belong to one event and are cleared   ``test=workload``
                                                                                   at the end of its neutral pass (N4).
   M3    Start markers one cycle apart lost the event without a trace.   minor     Ignored and counted, as every lone marker.                      ``test=limits``
   M4    With every link in one bank, updates run one a cycle and the    minor     An entry that finds its home queue full goes to the other       ``test=limits`` (one-bank saturation) and
         link queue fills, and a dropped track's pT stays in its                   bank's queue, for the cluster's secondary sum, so no link is    ``test=linkburst`` (16 cycles of links to two clusters of
         cluster's neutral energy. The requirements accept no loss.                dropped and every sum is exact (N2).                            one bank), ``LINKS_DROPPED`` 0
   M5    The two-port macro's clock-to-output is 5.25 to 5.57 ns, so     minor     Capture registers at the pins; each macro balanced with its     clock tree stage: pins lead their captures
         the read capture has about 0.3 ns of slack.                               capture registers.                                              by 0.14 to 0.46 ns, read setup +0.021 ns,
                                                                                                                                                   run so3
   M6    About 20,000 scan flip-flops take 1.35 mm2, above the 1.9 mm2   minor     Outline computed from the synthesized area.                     first synthesis and floorplan run
         estimate of all cells.
   M7    Metal5 density and fill must keep off the reserved groups.      minor     Fill, if added, keeps off the reserved groups.                  reserved-track report: pass, run so3
   ====  ==============================================================  ========  ==============================================================  ==========================================

4 Second review
===============

The cases of the second review are listed in the table below.

.. table:: Second review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   S1    A buffer that drives one SRAM clock pin and four clock buffers  serious   A net is a leaf only when all its loads are register or macro   trunk-wire report: pass, 0 um off rule,
         counted as a leaf, so 1 mm of its wire on Metal2 and Metal3               clock pins; a net that drives a clock buffer or gate is a       801 trunk nets, pin access at most 2.04 um,
         escaped the trunk rule and the report.                                    trunk.                                                          run cl1 (so3 failed by 30.6 um in 10 groups)
   S2    A short core reset during an APB write: the APB side ended the  serious   The core keeps a reset flag and takes no request until the APB  ``test=resets``: a 20 ns core reset at
         access with an error, yet the core, out of reset, still saw               side has seen it, withdrawn its request and acknowledged it.    eight offsets inside a write; fails on a
         the request and wrote the register.                                                                                                       copy whose core ignores the flag
   S3    A live change of 15 bin edges takes 15 writes, so some event    serious   A ``COMMIT`` register copies the programmed set into the        ``test=config``; fails on a copy whose
         starts with a mixture of old and new edges, out of order.                 committed set in one cycle; starts load only committed sets.    committed set follows every write
   ====  ==============================================================  ========  ==============================================================  ==========================================

5 Open weaknesses
=================

The weaknesses found in the layouts are listed in the table below, with
their state in release 1.1 (run r12). The setup miss of run cl1 at two
cluster-store read captures (-0.036 ns) was closed in run cl2 by the ECO
stage that sizes the SRAM clock buffers. W2 was closed in release 1.1 by
putting each chain in leaf-buffer order after the clock tree, W9 by
extracting with the technology LEF's resistances, W8 by running the
extra DRC rules on the release layout, and W5 to W11 are new
with release 1.1. Release 1.2 closes W6, W10 and W11 and part of W4 (runs
gr1 to gr8, hd1, c1 to c4), and adds the spare-cell scheme (row SP).

.. table:: Open weaknesses

   ====  ==============================================================  ==========================================
   Id    Weakness                                                        Figure
   ====  ==============================================================  ==========================================
   W1    The ECO margin of 0.10 ns rests on one observed difference      0.045 ns worse and 0.086 ns better at two
         between the flow's extraction and the sign-off's on SRAM read   SRAMs, run cl1
         paths, which ran both ways.
   W2    Hold buffers on scan paths alone: every held link joins         527 buffers (3,865 um2) in release 1.0
         registers on different tree branches, and the route stage's     (run rel1), 1,414 with the gated groups
         hold repair pads narrow endpoints beyond need. Closed: the      (ve), 44 with the chains in leaf order
         chains are put in leaf-buffer order after the tree.             (in3), 128 in the release layout (r12)
   W3    The band channels hold store, binner and lane logic at the      70.0% south, 74.8% north, run c2 (73.6 to
         core's density, not only the wrappers' cells. Left: with the    74.3% in cl1)
         wider gaps the channels no longer limit the global route.
   W4    Read captures stood far from their SRAM's output pins, on the   143 of 152 inner-row captures on the core
         core side of the north band's inner row. Partly closed: the     side in c1, 120 in c2; sign-off setup
         captures that a macro output drives without a buffer are set    +0.037 to +0.125 ns
         in the channel after the first global placement. Those
         behind a buffer of the first placement's repair stay.
   W5    The mutant score of the gated RTL stands exactly at the bar,    26 of 30 (bar 26), 17 of 20 control, run
         and the two new survivors were answered by reasoning, since     rc1
         the testbench was held fixed.
   W6    Global routing read nets round the macro columns 2 to 4 ns      -0.444 ns at global route, +0.060 ns
         late, and the final slack rested on the repairs on extracted    final, run c2 (r12: -4.201 and -0.002)
         wires. Closed: wider gaps, read captures in their channels
         and estimates on the LEF's resistances; the route gate is
         back at -1.0 ns and -10 ns.
   W7    The cell-area goal is missed, mostly by the placement's repair  2,168,282 um2 against 2,100,000, run c2,
         buffers and the hold buffers at SRAM inputs. The spare cells    of which 22,495 spare (r12: 2,161,045)
         count in the area.
   W8    The kit's extra DRC rules ran on the gated layout of run ve,    closed: run xd2 on r12, 12,294 markers,
         not on the final one, which differs in its cells and wiring.    all inside the kit's SRAM macros and
                                                                         cells, none in the block's wiring
   W9    The flow's extraction read via cuts at 2 ohm (the platform's    sign-off -0.183 ns and 25 slew pins at
         setRC.tcl overwrote the LEF's 20) and setup 0.26 ns better      r11, closed at r12 (+0.130 ns, no
         than the sign-off. Closed: the flow extracts with the LEF's     limit missed)
         resistances.
   W10   Nets into the band channels detoured round the second macro     longest detour 4.4 mm in r12, 2.5 mm in
         gap, as the 80 um first gap was full. Closed: gaps of 201 um    gr8; north gap 1 at 203 of 229 Metal2
         in the south band and 110 and 159 um in the north band, kept    tracks in c1
         free of cells.
   W11   The route stage's hold rounds padded ends that already met      1,916 cells in r12's first round, 51 in
         their margin. Closed: the rounds repair only ends under the     hd1 and 0 in c2
         margin of 0.02 ns.
   SP    Spare cells for metal-only ECOs: 85 groups, two 16-bit          1,701 cells, 22,495 um2 (1.04% of the
         saturating counters with their APB read path near the           cells), run c2
         register and APB units, and small fixes anywhere
         (specification, section 6.1). No ECO has been made on them.
   ====  ==============================================================  ==========================================

6 ECO 1 review
==============

The change of ECO 1 (specification, section 10) was reviewed in the same
way, against the plan of the change, the spare scheme, the RTL of the
arbiter, the register unit and the APB interface, and the sign-off's
frozen comparison and equivalence. No flow was run for this review, and
its delays and loads are estimates from the slow-corner Liberty tables and
the technology LEF's wire resistance and capacitance. The cases are listed
in the table below, each with the runs of the ECO layout that cover it.

.. table:: ECO 1 review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   E1    A conflict with the counter at 0x7FFF and one event register    serious   A second event register in ``pfl_regs``, on a spare flop        Slack of the new paths on the parasitics
         at the arbiter. The 2.2 mm wire west with 11 ``buf_2`` (1.9 to            beside the counter groups, so the wire and the incrementer get  of run sl1: event wire setup 2.750 ns,
         2.6 ns) and the ripple incrementer with its clear (3.25 ns)               a cycle each. The count lands two cycles after the link         counter setup 0.934 ns and hold 0.342 ns
         share one cycle and miss it by 0.2 to 0.6 ns at routed                    (specification, section 10.2).                                  (specification, section 10.2), slack 42 of
         capacitance. No cell may be added or resized to repair it.                                                                                42 items (sl1, r14).
   E2    The clear, the core reset and the read select of the counter    serious   Branches of at most 8 loads through spare buffers or inverter   Electrical check of the ECO sign-off, 19
         each reach 16 pins, against the fanout limit of 8, and the                pairs of nearby general groups, or existing nets with free      of 19 items (sl1, r14). Built with inverter
         counter recipe holds no buffer.                                           fanout. The specification, section 6.1, says what the pool      pairs in counter3 and counter4 for the
                                                                                   keeps for a second counter.                                     clear, nine reset tree nets and two nor2b
                                                                                                                                                   select branches.
   E3    Both readout groups stand north of the north band's inner row   serious   The nearer readout group, with spare buffers of general groups  No readout group is used. The bits join
         (x about 443 and 1,712 um). The 16 read bits run about 1.35 mm            where a bit's load or route needs them (specification, section  beside the counter and none crosses the
         through the 110 um first gap, and a spare flop's output then              10.3).                                                          macro row (E7). Electrical check 19 of 19
         drives about 0.25 pF against 0.3 pF.                                                                                                      items (sl1, r14).
   E4    The read bits join at the D pin of the APB interface's read     serious   Join on the read data ahead of the register's load condition,   Crossings 6 of 6 and equivalence 6 of 6
         data register, which loads only when the core takes an access.            which stays as it is (specification, section 10.3).             (lg1, r14), and reads of slot 7 while it counts
         The register then follows the live count while the                                                                                        in the patched bench, 10 of 10 runs (tb2).
         acknowledgment is up, and the read data is no longer held
         under the handshake.
   E5    The router moves clock-trunk wires even when they are fixed,    serious   The ECO stage runs the trunk reroute where the trunk report     Clock-trunk report PASS with 894 trunk
         and the frozen comparison covers only the tree's cells, places            needs it (specification, section 10.4).                         nets, reserved-track report PASS (ck1, r14),
         and sinks. A trunk wire moved off Metal4 and Metal5 would pass                                                                            frozen 7 of 7 items (sl1, r14).
         unseen.
   E6    The 1.2 netlist may hold no net equal to the second entry's     minor     Find the net in the 1.2 netlist first, else map the compare     Both nets found in the 1.2 netlist
         valid. The cluster compare then takes about 8 XOR or XNOR                 over several general groups near the arbiter (specification,    (``_062127_``, ``_062128_``) and joined by
         cells, and a general group holds two.                                     section 10.4).                                                  one or2 of grid64 (specification, section
                                                                                                                                                   10.6). Equivalence 6 of 6 (lg1, r14).
   E7    Not foreseen by the review. The read data crosses to the APB    serious   Joins inside the register unit's read multiplexer beside the    Flow timing of run ec7, crossing +0.148
         side under a 6.4 ns bound that release 1.2 meets with only 0.3            counter, chosen by release slack less the detour, the slot      ns. Read data setup 0.179 ns on the
         to 0.6 ns, so any load or join on the read data and clear                 select from decodes carried south, and the clear from the tree  parasitics of runs sl1 and r14.
         paths counts. Joins at the load multiplexer north of the row              net with the most slack (specification, section 10.3).
         missed it by 5.162 ns (ec1) and 3.302 ns (ec4).
   ====  ==============================================================  ========  ==============================================================  ==========================================

Row E7 was found by the ECO layout runs ec1 to ec7 (run record *ECO 1
layouts and checks*), not by the review, whose estimates covered the
loads of the read nets but not the crossing bound of the read data. The
joins therefore moved south beside the counter, the readout groups and
the spare buffers that E3 planned were left unused, and the read select
was built from decodes that the release already carries south. The
fixes of E1 and E4 were built as planned, E2 with the counter groups' own
inverters for the clear, and E6 without the compare. The ECO stage holds
no trunk reroute, and the trunk report passed on its layout (E5).

The same reading found no fault in the following: at most one conflict a
cycle, saturation, a clear in a counting cycle, each reset alone, the scan
connections and chain balance, and equivalence with renamed registers.

7 Release 2.0 review
====================

The memory test and the move of ECO 1 into the RTL (specification,
section 11) were reviewed in the same way, against the plan of the change,
the 1.3 netlist's read captures and the sign-off's bench rules, before the
RTL was written. The cases are listed in the table below with the test or
run that covers each.

.. table:: Release 2.0 review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   B1    Synthesis keeps read captures only for the bits that the        serious   The background is written to every bit. The compare covers      Fault bench 17 of 17 cases, with faults at
         function reads (38 of a cluster word, 42 of a track word). A              exactly the captured bits (``TRK_READ_BITS``,                   track bit 51, cluster bit 37, accumulator
         compare of every bit misses 296 output bits, and captures for             ``CLU_READ_BITS``), no capture is added, and the integration    bit 31, and none reported at track bit 40
         them would add about 296 flip-flops (18,800 um2) on the macro             notes give the bits covered per macro (specification, section   (fb20); 536 read captures as in 1.2, slack
         outputs, the block's worst path class.                                    11.1).                                                          42 of 42 items (r24); integration notes 9.2.
   B2    The start write is done in the core in cycle ``t`` and both     serious   The two starts are exclusive. In one cycle the event wins and   Bench run ``test=modes`` at ``t - 1``,
         start markers are high in ``t``. A rule of no accepted start              the write ends with ``apb_pslverr``. A start during a run ends  ``t``, ``t + 1``, 224 and 225 cycles
         in the last 224 cycles does not include ``t``, so the run                 the same way, and the window is taken from the latency          (tb20, r24); assertion ``start_exclusive``
         starts too, the event is lost and its frame carries test                  (specification, section 11.3).                                  in every run; register bench at 256 with
                                                                                                                                                   one lane (fb20).
         data. At one lane the latency is 256, not 224.
   B3    Release 2.0 is a new base layout, which carries the cell-area   minor     The goal stays as it is. The pending row gives the memory       ``cell_area_um2`` 2,244,444 um2, open (r24);
         goal (at most 2,100,000 um2, open at 2,168,282). The memory               test's share beside the earlier causes. No limit or goal is     46,072 um2 at synthesis (sy20); cell report
         test adds about 60,000 um2 before buffering, so 2.0 ends open             eased.                                                          by class against 1.2 in the README (pl31).
         on that goal where 1.3 passed.
   B4    The sign-off's bench may not reach inside the design and its    serious   ``MBIST_CTRL`` bit 1 inverts the expected data, so a good die   Bench run ``test=mbist`` on the RTL and,
         memories are fault-free, so no sign-off run sets a fail bit, a            must report every macro failing, and fault detection runs in    in gate-level simulation, on both
         mutant that holds the fail bits at 0 survives, and fault                  a project bench with a faulty macro model compiled in place     netlists (r24); every mutant in the new
         detection is never seen at the top level.                                 of the kit's.                                                   logic caught (tb20); fault bench on RTL
                                                                                                                                                   (fb20) and routed netlist (lfb1).
   ====  ==============================================================  ========  ==============================================================  ==========================================

The review also found sound, by the same reading: one operation a cycle
fits the wrappers' three-cycle read pipeline, the two-port macros' read
and write ports never meet on one edge, the 64-word macros idle above
address 63, the touched flags mask the test data in the accumulators, and
the configuration copies, queues, window and counters are unaffected by a
run. It did not check the bit scrambling of the column-multiplexed macros,
the setup slack of the input clock-gate enables behind the collar, the
channel density with the collars, or hold on the compare paths. The
layout runs read them: the input clock-gate enables kept at least
0.561 ns at the first placement (run pl20), the channels stand at 76 to
83% density (run pl27), and hold passes at the sign-off on every path
(runs r22 and r24).

8 Link and neutral capacity review
==================================

A full event of 128 tracks and 128 unlinked clusters, 8 of each in every
bin, lost 10 neutrals in every event, because the neutral pass waited for
the event's last link and had 59 grants a bank left before cycle 218. A
burst of links of both lanes to two clusters of one bank filled the link
queue after 16 cycles, and the dropped link's pT stayed in the neutral of
its cluster. The change that takes the pass bin by bin and moves a link
that finds its queue full to the other bank (interface specification,
sections 6.3 and 6.4) was reviewed before its RTL, first in a form that
wrote every conflicting link to the other bank at once. The cases are
listed in the table below.

.. table:: Link and neutral capacity review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   N1    Bin 0 holds two clusters in slots 0 and 1 and bins 2 to 5 hold  serious   Bank 1 grants only when two slots are free, or one slot is      Formatter assertion of at most two
         32 tracks each. At cycle 99 both formatter slots of cycle 104             free and bank 0 does not grant (interface specification,        arrivals a cycle in every bench run;
         are taken and bank 0 does not grant, so a rule that let bank 1            section 6.4).                                                   ``test=fullevent``
         grant whenever bank 0 did not sent three candidates to the
         formatter in one cycle.
   N2    8 clusters and 8 tracks a bin, each issue cycle linking both    serious   Links stay in the link queue of their home bank. Only an entry  ``test=linkburst``; model figures in the
         lanes to two clusters of one bank. Written at once to the                 that finds that queue full goes to the other bank, for the      verification plan
         other bank, half the clusters held a secondary sum, every                 cluster's secondary sum, and a grant reads a secondary sum
         grant of one needed both ports, and the pass reached 60 of                only in a bin that has one.
         128 clusters against 117 before the change.
   N3    The last link to cluster C is applied at ``issue_end(b+1) +     minor     A neutral read takes a sum in flight at distance 1 to 3 of its  ``test=forwarding`` and ``test=linkburst``;
         A``, written three cycles later, and C may be granted on the              own event as an update does, and never reads on the edge of a   assertion in ``pfl_acc_bank``
         edge of that write; the forwarding was stated for updates                 write (interface specification, sections 6.4 and 7).
         only.
   N4    Without the event parity in the address, a touched flag for     minor     One flag a word, cleared at the end of the owning event's       ``test=workload`` (one event every 128
         each word and parity doubles the flags to 768, while one flag             neutral pass (cycle 219); entries of that event still queued    cycles); ``test=linkburst``; assertions
         a word, cleared between two events, costs no more than before.            then set none. The forwarding compares the event parity.        that every link arrives before its cutoff
   N5    "Applies no link" could mean a link to a cluster of the bank    minor     The text says that the bank applies no entry, a primary or a    Specification text; ordering table rows for
         or an update on the bank's SRAM. With a secondary update on               secondary update; ``load_start`` is defined in section 6.2.     secondary reads
         bank 1, the first reading would let bank 1 grant in the same
         cycle, two reads on one port.
   N6    Statements in the implementation specification, sections 1,     minor     Updated with the change. ``R_15`` counts from the sweep's       Specification text
         6.6 and 8.3 still described the dropping queue, the old pass              extra issue cycle after bin 15.
         and the loader's first read cycle.
   ====  ==============================================================  ========  ==============================================================  ==========================================

The bench runs and assertions named in the table passed on the RTL of the
change (run tb21) and on both netlists at the sign-off (run r25, 24 of 24
gate-level items), and the model figures are those of run cap1.

The same reading found sound: each bank takes one operation a cycle, the
two events at the full rate never meet in the accumulators' forwarding,
the closing cycle ``R_b`` follows the last link that can reach bin ``b``,
the cluster store is read once a cycle by the loader or the pass, the
frame still ends by cycle 224 and the next event's first arrival is at
cycle 224, and the sum and count widths hold with the secondary added.
Release 2.2 changed the grant rule, the secondary flags and the formatter
(section 9).

9 Neutral schedule review
=========================

A full event of 8 tracks and 8 clusters in every bin, each track linked to
the cluster in its own slot, lost 10 neutrals in every event of release
2.1. Each bank applied one link entry in every arrival cycle from 96 to
159, a bank granted a neutral only in a cycle in which it applied none,
and each bank then had 59 cycles to cycle 218 for its 64 clusters. Yet
every one of those entries was the first update of its cluster and did
not need the macro's read port. Random full events lost about 10
neutrals an event, most of them to lanes that were idle before the first
neutral could arrive, because the first charged candidate arrived for the
frame's first slot with no lead. The change was reviewed in three
readings before its RTL was frozen: the grant beside an update that reads
nothing (interface specification, section 6.4); the lead of 5 cycles for
the charged candidates, with a charged and a neutral queue in the
formatter and a grant credit for the neutral queue (sections 6.1, 6.3 to
6.5); and a cut-back form with the charged queue alone, which the area of
N11 suggested. N13 ruled the cut-back form out, and release 2.2 has both
queues. The cases are listed in the table below.

.. table:: Neutral schedule review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   N7    A link reaches an empty queue in cycles 96 to 159 of the        serious   The read decision of the entry applied next is taken a cycle    Assertion ``a_reads_rule`` in
         linked full event. The touched-flag lookup of its address lay             ahead, with the flag that the add stage sets in that cycle,     ``pfl_acc_bank`` in every bench run;
         between the arrival register and the grant, the neutral walk              and registered in the bank. The test for queued entries of a    ``test=banks``; setup slack of the 2.2
         and the read clock gate. The first layout of the change read              bin is taken from registered queue state only.                  layout
         -1.092 ns at the read clock gate.
   N8    Uniform event in bin order with every link on bank 0's          minor     One secondary flag for each cluster instead of one for each     Capacity rows with every link on bank 0
         clusters. Overflow gave bank 0 a secondary flag in bins 4 to              bin and bank.                                                   (verification plan, section 6)
         15, every bank 0 grant from cycle 171 read bank 1's port, and
         bank 1 lost 48 of its 64 clusters.
   N9    An entry applied after its event's cycle 219. The               minor     Such an entry never reads the macro, since its sums are not     Specification text; model self-test
         specification let it read when its own event had updated the              read again.
         address before, the plan made it always read, so model and RTL
         could grant in different cycles.
   N10   The next event holds at most two tracks in bin 0, so its        serious   Each grant carries its event parity down the neutral pipeline   ``test=limits`` events 5 to 8, which fail
         neutral pass opens in this event's cycle 221, while this                  and selects the threshold and the candidate's parity from it.   with the fix undone
         event's grants of cycle 218 are still in the neutral pipeline.
         Those grants took the next event's parity and ``NEU_ET_MIN``.
   N11   The queues added about 0.21 mm2 of cells at synthesis, where    serious   Entries keep only the fields that vary (48 and 47 bits),        Global route and sign-off of the 2.2
         the east third of the release 2.1 layout had room for about               positions alternate between two banks of entries so that each   layout (run record *Release 2.2*)
         0.10 mm2. The first layouts of the change, at 64 to 67%                   read and write selects among half of them, the neutral queue
         utilization, overflowed at the global route or missed the                 holds 24 entries, and bank 0's cluster-store channel is fenced
         route gate by 3.1 to 5.4 ns on the north SRAM write paths.                for its wrappers during global placement. The global route
                                                                                   then read -1.372 ns after repair at 65%.
   N12   The specification said that a full event of 8 tracks and 8      minor     The sentence is limited to events without links or with links   Specification text; capacity rows
         clusters a bin loses nothing with or without links. With every            spread over both banks.
         link on bank 0's clusters the model loses neutrals.
   N13   Cut-back form, events at the full rate: the free slots at       serious   The cut-back form is not taken. The neutral queue's credit      ``test=fullevent`` at the full rate
         grant + B were predicted from the charged queue and counted               counts no charged candidate.
         the next event's charged candidates, which arrive from this
         event's cycle 219, as leaving. No grant was made from cycle
         214 to 218, and every full event followed 128 cycles later
         lost 10 neutrals.
   ====  ==============================================================  ========  ==============================================================  ==========================================

The same readings found sound: no neutral read misses an update of its
cluster, the macro is never read twice in a cycle or on the edge of a
write to the same address, the charged queue never holds more than 10 and
holds none of an event at the end of its frame, the credit counter equals
the free entries of section 6.4 in every cycle, the flags are cleared
before the next event's first link in cycle 220, ``R_b`` and the closing
pulses hold with ``A = 14``, and the two sources of ``NEUTRALS_DROPPED``
never count in the same cycle. Independent models of the change gave the
same loss figures. Losses remain (interface specification, section 6.6),
and the requirement that every event of up to 128 tracks and 128 clusters
keeps its neutrals is not met.

10 Full-event review
====================

Release 2.2 still loses neutrals in some full events, for two reasons.
Fewer candidates than frame slots can have reached the formatter by some
slot when the first bins issue few tracks (up to 36 in a full event found
by search, verification plan, section 6.3), and the neutral pass loses
others where one bank holds more clusters or takes most links. The change
reviewed here was tried on the reference model before its RTL (record
*Full-event change: trial on the model*, runs cap8 to cap10). Its items
are the following:

* C1: the match lane's result leaves four cycles earlier (C = 9, A = 10).
* C2: the clusters of bins 0 and 1 are kept in a capture bank as they are
  binned, the window's first shift takes them from it, the loader starts
  with bins 2 and 3, and issue starts in cycle 74.
* C3: a cluster's home bank is ``slot[0]`` flipped by the parity of the
  event's clusters in lower bins, so each bank holds every other cluster
  in eta order.
* C4: a grant of a cluster without a sum reads no accumulator port.
* C5: an entry goes to the other bank for a secondary sum when its home
  queue holds more than 2 entries more than the other.
* C6: a charged queue of 26.
* C7: a port conflict between the two banks' grants goes to the bank with
  more clusters left to grant.
* C8: touched and secondary flags for each event parity.

On the model, the whole change kept every neutral of every event probed,
5,600 random full events included, and its search of the frame bound found
0. The review then read the plan against the requirements, the release 2.2
RTL and the model, and replayed the model's updates and grants under the
RTL's rules. It found the cases N14 to N20 in the table below. N14 to N18
are faults of the plan. The model was revised as the table says for N14 to
N18 (issue from cycle 75, the next event's entries and neutral pass from
its cycle 92, the grant's read decision by forwarding depth, one
cluster-store SRAM a cycle) and probed again with every event run twice at
the full rate: no group loses a neutral (run cap11). A stronger search of
the frame bound then found N21, which the plan does not mend, so the plan
is not complete. Nothing in the table has been built.

.. table:: Full-event review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   N14   With issue from cycle 74 and A = 10, the next event's links     serious   Touched and secondary flags for each event parity, each set     Capacity probe on event pairs at the full
         are applied from cycle 212 of the event before, which owns the            cleared at its own event's start, every lookup selected by the  rate; ``test=workload`` and
         single set of touched and secondary flags to its cycle 219.               parity of its entry or grant. The next event's updates share    ``test=fullevent``; assertions of the flag
         Two random full linked events 128 cycles apart: an update of              the accumulator words with the older event, whose grants run    owner per parity
         the second event follows its own earlier update of the same               to cycle 218: either show that no such word is still to be
         address made before the cutoff, starts from 0, and one grant              granted, or hold the next event's entries in the link queues
         reads 68 where the model has 158 (22 of 60 random pairs). The             until cycle 220. The model keeps flags and sums by address.
         model kept flags and sums on cluster objects and could not
         show it.
   N15   The next event's first closing pulses come at its cycle 85,     serious   A pass state for each parity, or the next pass opened at cycle  Bench event pair of that shape; assertion
         cycle 213 of the event before. The single pass state counts               220 of the older event from stored pulses. Both banks serve     that no closing pulse is lost
         them into the older pass and clears them at its cycle 219.                one event in a cycle, and the count of clusters left (C7) is
         Case: a full event followed by one with at most 2 tracks in               that event's.
         each of bins 0 to 6 and clusters in bins 9 to 15. Bins 9 to 15
         never close and all their neutrals are dropped.
   N16   A port-free grant (C4) of a cluster whose first update is       serious   A touched flag for each cluster set in the arbiter when an      ``test=forwarding`` with a first link at
         still in flight. One link applied in cycle 85 (R_0 - 2); the              entry for it is appended. Every link of bin b is appended by    R_b - 2, R_b - 3 and R_b - 4; assertion
         model grants the cluster in cycle 87. The bank sets the                   R_b - 2, so the flag is registered before any grant of the      that a port-free grant has no write of its
         touched flag at its add stage, seen from cycle 89, and the                bin. The model uses the same timing.                            address in flight
         read decision is registered in cycle 86, so the grant reads no
         sum and sends 3000 instead of 2900.
   N17   The first track read is in the issue cycle, not one later.      serious   Issue from cycle 75. The frame bound is then 0 with C = 9 and   ``test=banks`` with this pattern; the
         With issue from 74 it meets the last track write (cycle 74) on            A = 10, but 4 with C = 10 and A = 11 (see N19).                 store's one-access assertion
         one single-port SRAM: 16 tracks, each the first of its bin,
         sent two a cycle in cycles 56 to 63 in bin order, leave 8
         writes in the even SRAM's queue.
   N18   Under home banks by position (C3) the two banks' grants can     serious   When both grants need one cluster-store SRAM, the grant that    Model assertion that no two reads share a
         read one cluster-store SRAM in one cycle (a random full linked            loses a port conflict under C7 waits. Both banks' reads reach   cluster-store SRAM in a cycle; store
         event: bank 0 grants bin 7 slot 0 and bank 1 bin 5 slot 10 in             the four SRAMs of a parity.                                     assertion in every bench run
         cycle 171; 2 of 40 events). Release 2.2 kept each bank on its
         own SRAMs.
   N19   Stage 7 of the match lane is not a pure delay: it registers     minor     The limit and quality tests move ahead of the stage 6 register  Slack of the lane's stage 6 and outputs at
         the limit test on DR2_MAX and the quality test. With six                  (about 0.6 ns more in stage 6), so C = 9 and A = 10 hold with   the slow corner after the first placement
         stages the lane's result leaves unregistered into the                     a registered output.
         formatter's charged queue and the link register.
   N20   The plan added about 1,280 scan flip-flops (0.09 mm2) and N14   minor     The specification states the added area and the regions of the  Synthesis and first placement of the
         about 770 more with no area budget, on a layout whose                     capture bank and queues. Synthesis and a first placement come   change; capacity probe on event pairs
         formatter and bank 0 regions overflowed in runs pl42 to pl47              before the RTL is frozen, and the capacity probe runs event
         with less growth, and with the cell-area goal open. Its                   pairs at the full rate.
         capacity evidence ran one event at a time.
   N21   A search of full events for the frame bound that starts from    serious   Not yet found. On the frame bound alone, one more prefetch      Frame-bound search from slow sweeps in the
         slow sweeps (clusters in the first bins, tracks in the last)              pair, capture of bins 0 to 3, a loader that takes even and odd  capacity probe; record *Full-event change:
         finds events that no neutral pass keeps whole under the plan:             bins as separate streams, or one at twice the SRAM rate each    trial on the model*, section 5
         24 candidates with tracks only in bins 9 to 15 and 12 clusters            leave 10 to 24. A sweep that passes bins without tracks
         in most of bins 5 to 15. The loader takes a pair of bins in up            without waiting, closes bins with no track nearby at once,
         to 6 cycles and may run one pair ahead, so the sweep waits in             grants in any order, loads even and odd bins as separate
         bins without tracks, and the first charged candidates and                 streams with one prefetch bin each and issues from cycle 73
         neutrals arrive after the frame opens. The plan's own search              leaves none; from 75 it leaves 8, and with the hold of N14 to
         had started from random counts and found 0.                               cycle 92 it leaves 5. Issue before 75 needs the track reads of
                                                                                   cycles 73 and 74 served from the write queues.
   ====  ==============================================================  ========  ==============================================================  ==========================================

The same reading found sound: the accumulator addresses stay unique in
each bank under C3, since slots ``2k`` and ``2k+1`` of a bin always have
different home banks, and clusters dropped by a full bin do not change a
home bank; under C5 both queues never fill at once and repeated secondary
entries of one cluster add at one address; C7 cannot starve a bank; the
charged queue holds at most 26 across the frame boundary, since the older
event's charged candidates are gone by its cycle 211; the capture bank is
written only in its event's input cycles and read once, at the first
shift; the first cluster load (cycle 73) comes after the last cluster
write (cycle 70); and every link of bin ``b`` arrives by ``R_b - 2``. Not
checked: the timing of the new decisions (the touched lookup of C4, the
length compare of C5, the count compare of C7 and the first shift from the
capture bank), a core reset in the middle of binning, and a search for an
event pair in which the next event overwrites a word that the older event
has still to grant. The requirement that every event of up to 128 tracks
and 128 clusters keeps its neutrals is not met by the design in this tree,
and N21 shows that the sweep and loader must change further before it can
be.

11 Full-event schedule review
=============================

Section 10's change did not keep every full event (N21), and release 2.3
still loses neutrals (verification plan, section 6). A further change was
written as a plan and tried on a schedule model of its own
(``model/pfl_schedule.py``, record *Full-event schedule: model and
review*) before any RTL. Its items are the following:

* F1: the match lane loses its four delay stages (C = 9, A = 10), and the
  limit and quality tests join stage 6.
* F2: the loader becomes two streams, one for the even bins and one for
  the odd bins, each reading two clusters a cycle from the two SRAMs of its
  bin parity into its one prefetch bin, from event cycle 71.
* F3: the window and the prefetch bins keep each cluster's et and two
  touched bits.
* F4: the window shifts without waiting for bin ``w+2``, whose stream
  writes it wherever it stands, and a shift waits for a free slot of the
  neutral store. A bin without tracks takes one cycle, and issue starts at
  cycle 75 and waits while the charged queue could overflow.
* F5: a neutral store of 7 slots of 12 entries takes each departing bin.
  After its bin is closed, each bank reads one partial sum a cycle into an
  entry in a cycle in which its read port is free, and the entry then
  holds the neutral's pt.
* F6: the formatter takes neutrals from the store, first while the store
  has no free slot, and its charged queue grows to 40. The neutral queue,
  the neutral pass's grants and its reads of the cluster store go.
* F7: the arbiter applies no entry of an event before its cycle 92.
* F8: the cluster store is read by the loader alone.

The model runs events 128 cycles apart with their bin counts and link
targets, the link queues, the read ports, the store and the frame. Its
searches by simulated annealing over three full events at a time found no
loss under the plan (run sc1), and its probe of fixed shapes and random
full events found none, while one event found by an earlier search loses
1 (run sc2). Four reviews then read the plan and the requirements. Three
worked full events through it on cycle models of their own, one of them
for the limits, the overlap of consecutive events and the hazards, and
the fourth took the area and timing budgets with small syntheses of the
new logic at the slow corner. They found the cases in the table below.

.. table:: Full-event schedule review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   G1    A burst of links on one bank's clusters holds a whole bin       serious   Close each cluster on its own, once its bin's tracks and both   Schedule model probe, review case G1: none
         open, and one prefetch bin a stream delays the next bin                   neighbours' have left the lane and no entry for it is queued    lost (run sc2); a bench event of that
         needed. The 32 tracks of bin 1 link in turn to six bank 0                 or applied (a pending count in each window and store entry).    shape
         clusters of bins 0 and 2 (12 clusters in bins 0, 2, 4 and 6 to            The schedule model closes this way.
         11, 32, 32 and 30 unlinked tracks in bins 8, 12 and 15). Bank
         0 applies one entry a cycle until cycle 124, bins 0 and 2
         close at 124 and 125, and frame cycles 112 to 116, 118 and 119
         have nothing to send: 14 lost, under every reading of the plan
         and with any queue or store size. A second reviewer's model
         lost 5 in a like event.
   G2    A store slot takes one bin and frees only when all of its       serious   Allocate the store by entries (84 with a bin tag each), derive  Schedule model probe, review case G2 (0,
         entries have left, so a bin of one or two clusters waits for a            a bound on the last shift, and stop a sweep at a set cycle,     8, 18 and 28 lost with 7 slots, run sc2;
         slot of 12. A full event with 32 tracks in each of bins 1, 2,             dropping and counting what is left.                             none with 8, run sc3); an assertion on the
         5 and 6, 12 clusters in bins 0 to 8, 2 in bins 9 to 14 and 8                                                                              last shift
         in bin 15 ends its sweep at cycle 205 to 214, after the next
         event's first load. Repeated at the full rate it loses 0, 8,
         18, 28 and more, and a sweep that runs past its frame puts
         entries into slots that never free, so that every later event
         loses all 256. The plan says nothing of a sweep still running
         at cycle 223.
   G3    A touched bit set in the cycle in which its bin departs is      serious   The copy takes the bits set in its own cycle. The               A bench event of that shape; an assertion
         lost (found by two reviews). In a uniform event with track k              specification states the register cycle of each shift, stream   that every entry with an applied update
         of each bin linked to cluster (b, k), the links to (9, 2) and             write, copy and touched bit.                                    has its bank's bit
         (9, 3) are applied in cycle 131, when bin 9 is copied from the
         window into the store, so (9, 2) leaves with pt 4000 instead
         of 4000 less its track's pT. 159 of 200 random linked full
         events have such a cycle.
   G4    An event that loses nothing alone (tracks 1, 15, 11, 13, 22,    serious   Give bins 14 and 15 store places of their own (about 1,150      The sequence of that event twice and two
         6, 13, 14, 1, 1, 0, 28, 3, 0, 0, 0 and clusters 12, 12, 12,               flip-flops), so that an event's last shifts never wait, and     uniform events as a bench run; an
         12, 7, 1, 12, 4, 12, 7, 12, 8, 3, 6, 5, 3 by bin, every link              drop and count every charged candidate of an event still held   assertion that no candidate is held after
         on a bank 0 cluster) waits for a store slot for its last shift            at its cycle 223.                                               its frame
         until cycle 207, so the next event's sweep starts at its cycle
         80. That event leaves a charged candidate in the queue at its
         frame's end, the following events' charged candidates wait
         behind it, the queue fills and no later sweep ends, so every
         later event loses all its candidates until a core reset.
         Release 2.3 relies on charged candidates leaving first.
   G5    A partial read has no last cycle. Through release 2.3's read    serious   A partial read takes its sum by the entry's own touched bit,    An assertion that no partial read returns
         path, a read in cycle 219 looks up its address's flag in cycle            not the address's flag, or no partial read after cycle 218.     a cleared 0 for a touched entry, and a
         220, after the clear, and takes a sum of 0: in the second of                                                                              bench pair with a read forced into cycle
         two events of a searched shape, bin 11 slot 0 (9 links) is                                                                                219
         read in cycle 219 and would leave with pt equal to its et if a
         frame slot were free.
   G6    The hold to cycle 92 is not unchanged: the next event's first   minor     State the hold, and test both lanes' entries.                   ``test=workload`` with the next event's
         link now arrives at its cycle 85, so up to 14 entries wait at                                                                             bins 0 and 1 linked to one bank
         a queue's head, and the arbiter tests only lane 1's entry for
         a full queue. The capacity argument of the specification
         (section 6.6) that both queues grow only when one bank has no
         entry is then false, although no link is lost.
   G7    The plan counted 0.3 mm2, the flip-flops alone. Small           serious   None found that keeps the store. The outline is the             Synthesis and a first placement at the
         syntheses of the new logic give about 4,740 more flip-flops               specification's (die area 5,100,000 to 5,145,000 um2).          outline
         and 0.20 mm2 of logic, about 0.57 mm2 more placed and about
         149,000 synthesized cells. With the padding rule the cells
         would fill about 101% of the 3,178,929 um2 of rows that the
         outline leaves, against 81.9% in release 2.3 (run pl59), the
         densest layout that this floorplan has routed. The store
         alone, about 0.48 mm2 with padding, exceeds all the rows east
         of the accumulator island. Cells and macros would reach about
         79% of the core, where earlier layouts overflowed at 64 to
         67%.
   G8    Two oldest-first picks over 84 entries, their selects and the   serious   Register the picks and stage the candidates: a finished entry   Schedule model with the stages (run sc5);
         formatter's merge take 7.85 and 9.21 ns of logic against 6.02             leaves 2 cycles later (about 350 flip-flops).                   synthesis slack
         ns.
   G9    Both banks' partial sums of one entry (a cluster with a         serious   Register both sums, subtract them in one carry-save adder and   Schedule model (run sc5); a bench event
         secondary sum) return in one cycle, and the write-back through            test NEU_ET_MIN a cycle later: 6 cycles from a read to a        with a secondary sum and both ports free
         an 84-to-1 select, two subtractions and the NEU_ET_MIN test               finished entry.                                                 at closure
         takes 7.03 ns of logic.
   G10   With the limit test on stage 6's winner in series, stage 6      serious   Test DR2_MAX on each of stage 6's three candidates and select   Lane slack at synthesis
         takes 6.14 ns of logic against 6.05 ns (5.08 ns today).                   the result (4.67 ns, about 1,800 um2 a lane). C and A stay.
   G11   The partial-read pick leaves the store at 4.78 ns of logic and  minor     Register the pick: 7 cycles from a read to a finished entry     Slack at the wrappers' read address
         must still cross 0.5 to 1 mm to the bank's read port.                     with G9.                                                        registers
   G12   The free slots and the charged queue's count reach the sweep    minor     Model the lag (run sc5), or reserve a slot ahead.               Schedule model run sc5
         at least two cycles late, and the plan's model used them in
         the same cycle.
   G13   The spare cells fall to 0.75% of the other cells, below the     minor     About 4,500 um2 more spare cells.                               Floorplan check
         floorplan check's 0.9%.
   G14   No power figure: about 76 mW with the store clock-gated,        minor     Gate the store, window and queue, and state the power.          The sign-off's power group on the workload
         against the 84 mW goal, and about 104 mW if not.
   G15   The 40-entry charged queue adds about 0.7 ns to the             minor     One-hot queue heads, and the count over two cycles              Formatter slack at synthesis
         formatter's pointer loop, and the count of neutrals dropped at            (``NEUTRALS_DROPPED`` in cycle 224).
         a frame's end takes 6.38 ns.
   G16   Item F1 of the plan as reviewed said that the tests are         minor     Stage 6 registers the link (N19), and the specification gets    Reading of the specification
         registered in stage 7, and the specification's ordering table             rows for the store.
         and section 6.5 need the store's cases.
   G17   One prefetch bin a stream leaves frame slots empty. A full      serious   A second prefetch bin a stream (about 900 flip-flops), or a     That event as a bench case; a frame-bound
         event without links (32 tracks in each of bins 0, 5, 7 and 9,             partly used prefetch bin that takes the next bin, and an entry  search seeded with a small bin ahead of a
         one cluster in bin 2, 12 in each of bins 4 to 13 and 7 in bin             without a sum finished in its closure cycle.                    long issue
         14): the single cluster of bin 2 holds the even stream's
         prefetch bin through bin 0's 16 issue cycles, so bins 4 and 6
         load late, bin 5 issues from cycle 104, and 5 slots are empty
         (3 to 7 over the plan's readings; 3 in the schedule model).
   G18   Links on a few bank 0 clusters hold bins open while bank 0      serious   None found that keeps the second event whole under the plan's   Both events as bench cases and in the
         reads the macro for nearly every update (its read port busy               closure.                                                        probe
         from cycle 101 to 127), the slots fill with unclosed bins and
         the sweep stops: 17 to 19 lost in one searched event, and 4 to
         6 in a second even with queued entries merged per cluster, the
         second prefetch bin and finishing at closure (in that
         reviewer's model, which closes each bin as a whole; the
         schedule model keeps both).
   G19   A loader pair that lands in a shift cycle is written where its  serious   Steer a pair to its bin's place after the edge and include      A window scoreboard in the bench on that
         bin stood before the edge, which the same edge empties: in                loader writes in each window position's clock-gate enable. The  event and on random events
         cycles 73 to 75 of an event with bins 0 to 2 empty, up to 10              specification states the register cycle of every shift
         clusters of bins 3 and 4 are missing from the window and then             (release 2.3 moves the window 3 cycles after the schedule's
         from the store, neither sent nor counted.                                 shift).
   G20   The touched-bit set runs from the arrival register through the  minor     Decide the set a cycle ahead from the entry applied next, or    Slack of the path at the first placement
         queue bypass, 10 tag compares and a decode to the set enables             close at the last issue + 12.
         in one cycle, a path of the shape that failed by 1.092 ns in
         N7, and closure leaves one cycle less than release 2.3.
   G21   The residual's width is not stated: two tracks of pT 40,000 on  minor     Subtract the whole 24-bit sum, so that any sum of 65,536 or     A directed case with large pT
         a cluster of et 20,000 give a sum of 80,000 whose low 16 bits             more sets the below-zero bit.
         (14,464) leave a false neutral of 5,536.
   G22   The plan does not say which copy of NEU_ET_MIN the finish test  minor     Select the copy by the slot's event parity.                     Alternating NEU_ET_MIN at the full rate,
         uses; the newer event's copy would drop an older event's                                                                                  as in ``test=limits``
         neutral (N10 again).
   G23   The plan does not say how the new state is reset: stale slot    minor     Reset slot valid bits and tags, stream state, completion and    A core reset in mid-frame with a start
         tags after a core reset in mid-frame would match the next                 touched bits, the hold and the charged queue asynchronously,    marker two cycles after it
         event's links and leave stale entries in its frame.                       and list them in the specification's section 9.2.
   ====  ==============================================================  ========  ==============================================================  ==========================================

Nothing in the table is built, so the covering runs that it names are
those that the change would need, but for the schedule model's runs. With
G1 and G2 mended as the model does, the model keeps every other event of
its probe and searches with 8 slots, a charged queue of 48 and the first
cluster read at cycle 69, which the write queues must then serve for two
cycles (runs sc3 and sc4). It loses 3 in the event of G17, which
needs a second prefetch bin a stream, and the reviewers' own models lose
candidates in the events of G4 and G18 that it keeps, since they close
each bin as a whole as the plan's text does. With the register stages of
G8, G9, G11 and G12, a full event of a simple shape loses a candidate in
each event even with 16 slots and a charged queue of 96 (run sc6). That
event holds 12 clusters in each of bins 0 to 9 and 8 in bin 10, one track
in each of bins 1, 4, 7 and 10 and the other 124 in bins 11 to 14, so its
first neutrals wait for three window bins to load on one bin parity, the
lane, the closure, the partial read and the pick. The sizes alone already
exceed the outline (G7), and G4 and G17 add about 2,000 flip-flops
more.

The change is therefore not built. Keeping every neutral of every full
event needs a decision on the specification: a larger outline than its
die area, with room for the store and for the registers that a shorter
path to the first neutrals would need, or a capacity stated as release
2.3 states it. The same reading found sound: C = 9 and A = 10
follow from a six-stage lane with a registered result; the first cluster
read at cycle 71 and the first issue at 75 come after the last store
writes; the streams' writes into the prefetch bins and the window
positions and the touched-bit decode fit a cycle, the decode within about
1.4 mm of the arbiter; the eight scan chains grow to about 2,960
flip-flops each; the static drop stays far below 3%. Not checked: hold
and the clock tree with about 4,700 more sinks, global-route congestion,
the memory test and the one-lane size.

12 Release 3.0 review
=====================

Release 3.0 takes away the cause that section 11 could not mend inside the
sweep. The lanes no longer walk the bins: the tracks are linked in order
of arrival, two in every issue cycle from cycle 70, so the link pass of any
event ends by cycle 133. Each lane picks its own window of three bins from
a register array that holds every cluster of the event. Lane ``k`` adds its
links into accumulator bank ``k``, so the two lanes never meet on a bank.
The neutrals are then decided from final sums in one pass of fixed timing,
two clusters a cycle in order of bin and slot, with the first cluster's
partial sums read on port A and the second's on port B of both banks. Every
time is fixed, so the schedule is proven by arithmetic (interface
specification, section 6.6) rather than searched. The outline grows as the
specification's floorplan section derives it.

Two reviews read the plan with the requirements. The first worked events
and sequences of events at the full rate through a cycle model of its own.
The second took the area and timing budgets with trial syntheses of the
window array, its pick and the port-B read capture at the slow corner. They
found the cases in the table below.

.. table:: Release 3.0 review

   ====  ==============================================================  ========  ==============================================================  ==========================================
   Id    Failing case                                                    Severity  Fix                                                             Covered by
   ====  ==============================================================  ========  ==============================================================  ==========================================
   H1    The plan counted A and C from the track read request, as        serious   The issue cycle is the pick cycle, in which both tracks and     Model self-test (window edges); the
         release 2.3 does, so the picks of the last two pairs would                their one-hot bins are in registers. The tracks are read four   ``test=limits`` event with its last
         fall in cycles 135 and 136 and read clusters of the next                  cycles ahead, and a cluster is written to the array at the end  cluster in input cycle 63 and the next
         event: a cluster of that event's first word in bin 5 takes                of its pin cycle + 6, so IS = 70 lies between 64 + DW and       event at the full rate; an assertion that
         track 124's link.                                                         65 + DW.                                                        no pick sees a newer write
   H2    Odd ranks are read on port B of the accumulators, which the     minor     Every test read of an accumulator also reads port B at the      The fault bench's accumulator cases
         memory test did not read, and the track's bin bits now steer              same address and compares both captures; the track compare      (fail bits 12 and 13); no case faults
         the pick but were not compared.                                           takes the bin bits.                                             the port-B read path alone
   H3    The plan let its constants move by a cycle without bounds:      minor     The relations IS in {64 + DW, 65 + DW}, N0 = IS + A + 64,       Elaboration checks in ``pfl_pkg``; the
         DW alone one cycle later loses a cluster of input cycle 63,               IS + A + B <= 93 and QC >= 2 (96 - IS - C) are checked when     model self-test
         and the whole schedule four cycles later loses two neutrals               the design elaborates.
         of a full event.
   H4    The area estimate counted flip-flops only.                      minor     See T1 and T4.                                                  Synthesis of release 3.0
   H5    The requirements describe a sweep in eta order and tracks       serious   Kept: the 16 bins and their limits, the window of three bins,   Every bench case against the model; this
         stored by bin. Release 3.0 stores and issues tracks in order              the linking rule, forwarding of consecutive updates and the     row
         of arrival, and the lanes never share a bank, so there is no              cluster store by bin. Changed, since the sweep idles its lanes
         arbitration between them.                                                 and cannot keep a full event within the frame (section 11):
                                                                                   the track store's order and the sweep. Recorded here as a
                                                                                   deviation from the requirements' description of the function.
   H6    At one lane the last neutral would arrive at cycle 284.         minor     Release 3.0, like 2.3, is built for two lanes only.             Specification, section 9
   T1    The window array with its write ports, both picks and both      serious   One clock gate per array entry as its write enable, which       Synthesis of release 3.0
         window registers synthesizes alone to 33,681 cells and 0.698              saves about 11,700 cells against enable multiplexers. Every
         mm2, more than the plan's 0.45 mm2 for the whole change.                  structure of 2.3 that the new schedule does not need is
                                                                                   removed.
   T2    The pick from a 4-bit bin through a 16-to-1 choice missed the   serious   The bin is decoded to one-hot a cycle before the pick,          Slack at synthesis and after placement
         cycle by 0.055 ns on its own, before routing and the clock                replicated for each lane and window bin, and the pick is an
         tree.                                                                     AND-OR of one-hot terms.
   T3    None: the port-B read capture at the macro pins has 0.26 to     note      Captured at the pins as port A is.                              Sign-off timing
         0.38 ns of slack, as port A.
   T4    About 0.65 mm2 and 31,000 cells more than release 2.3 would     serious   Count the first synthesis before any layout, remove every       Synthesis of release 3.0
         reach about 159,000 synthesized cells, above the 150,000 that             unused structure, and size the outline from that netlist.
         one sign-off run handles on this machine at 130 nm. The die
         would be about 6.70 mm2, under the 7.0 mm2 limit.
   ====  ==============================================================  ========  ==============================================================  ==========================================

The same reading found sound: no accumulator port is used twice in a cycle
over four events at the full rate; the charged queue peaks at 24 and the
neutral queue at 6, and the last candidate of a full event leaves in cycle
223; the cluster reader meets at most 7 pairs in one cluster SRAM in an
event, so a lead of 8 cycles is enough; the per-parity flags, configuration
copies, counts and rank bases are never overwritten while they are read;
the memory test's bound of 224 cycles after an event start still holds.
Not checked by the reviews: routing and the clock tree of the pick, and the
power of the array.

The plan was then built with these fixes (runs sy30 to pl64, record
*Release 3.0: link pass in arrival order, fixed neutrals*). The capacity
bench keeps all 1,920 promised neutrals of its 15 full events, where
release 2.3 loses 86 of them. The first whole sign-off found one setup
miss on the neutral pass's port-A read, mended by a register stage within
the schedule (run r30).
