.. ===========================================================================
.. c_integration.rst : release 1.2 layouts, runs c1 to c4
.. ===========================================================================

=======================================
Release 1.2 layouts (runs c1 to c4)
=======================================

Runs c1 to c4 take the three changes of release 1.2 through the whole
layout together: the band gaps of 201 and 110 um with the estimates on
the LEF's resistances (record *Detours and global-route correlation*),
the spare cells (record *Spare cells, run sp1*) and the hold rounds that
repair only ends under their margin (record *Hold padding at the route
stage*). Each run is ``make layout`` at eight threads in the main build
from the floorplan on, and ``signoff run --only slack,electrical`` on its
final DEF.

1 Run c1: the three changes together
====================================

Run c1 (merge commit 00d5a9f) passed every stage. Its global route read
-1.586 ns worst and -44.0 ns total after the route stage's repairs, 1.61
ns below the flow's final +0.028 ns, and the sign-off read setup +0.037
ns and hold +0.072 ns. The worst sign-off path is the read of the inner
cluster-store macro of bank 0 in the north band:

.. code-block:: text

   u_cluster_store.g_parity[1].g_bank[0].u_sram.g_64x64.u_macro/A_DOUT[15]   5.5419  7.2863
   rebuffer37264/Y (sg13g2_inv_4)   420.53 fF                                0.2661  7.5523
   rebuffer37265/Y (sg13g2_inv_2)                                            0.6861  8.2384
   u_cluster_store.g_parity[1].g_bank[0].u_sram.rdata[15]$_DFF_P_/D                  8.2425
   slack (MET)                                                                        0.0373

The macro's pins face north into the channel, and the capture register
stood south of it in the core, so the read data went round the macro's
west end through the 10 um strip at the die edge. The capture registers
of the four inner cluster-store macros stood on the core side of their
macro, 143 of 152, against none of the outer row's and of the track
store (weakness W4). The placement pulls them towards their loads, since
their read path is the only one that the macro's 5.5 ns clock-to-output
leaves short.

The global route's 20 worst ends in c1 (``report_detours.py``) were long
nets that also stand long in the detailed route: the write data from the
cluster binner, which the placement puts north of the middle, to the
south band's cluster macros (2.4 to 2.8 mm), and a neutral candidate net
through the north band's first gap. These are not detours of the global
route, and the gaps are within their capacity (north gap 1: 203 nets on
229 Metal2 tracks).

2 Run c2: read captures in their channel
========================================

After the first global placement, every register that a macro output
drives without a buffer is set on the macro's pin side, at its pin's x,
42 um from the macro, and held there through the incremental global
placement (``flow/read_captures.tcl``). Registers behind a buffer that
the first placement's repair inserted are left in place. Run c2 ran the
code of commit 9714fdb, whose comment was written after the run; run c4
repeats it on the committed tree.

.. table:: Runs c1 and c2

   ===============================  ==========  ==========
   Figure                           c1          c2
   ===============================  ==========  ==========
   read captures moved              --          350
   inner-row captures, core side    143 of 152  120 of 152
   global route, worst (ns)         -1.586      -0.444
   global route, total (ns)         -44.0       -0.859
   flow final setup / hold (ns)     +0.028      +0.060
                                    / +0.041    / +0.024
   sign-off setup (ns)              +0.037      +0.125
   sign-off hold (ns)               +0.072      +0.048
   sign-off electrical              pass        pass
   repair buffers                   15,101      13,709
   hold buffers                     3,179       3,685
   spare cells (um2)                22,500      22,495
   standard cells (um2)             2,171,868   2,168,282
   ===============================  ==========  ==========

The global route now stands 0.50 ns below the flow's final slack, where
r12 stood 4.20 ns below. The worst sign-off end is still a cluster-store
read capture, 0.005 ns below release 1.1's +0.130 ns.

3 Run c3: buffers moved too, undone
===================================

Run c3 also moved the buffers and inverters between each macro output
and its capture registers (536 cells). Its global route read -0.396 ns
worst but -20.3 ns total, and the new route gate (-1.0 ns and -10 ns)
stopped it. The capture registers' own loads then stood far off, and the
paths from them took the loss. The change was undone.

4 Run c4: the committed tree
============================

Run c4 is ``make layout`` on commit c2452d4, which holds the read captures
of c2 and the route gate. The gate was set from the differences between
the global route after its repairs and the flow's final slack in this
job's runs: 0.50 ns in c2, 0.96 ns in gr8 and 1.61 ns in c1. The release
layout needs -0.444 ns and -0.86 ns, and the gate stands at twice the
first and just beyond the total of gr8.

5 Runs ci13 and r13: clean rebuilds
===================================

Run ci13 is ``.ci/run`` on a clean clone of commit 7babe83 (the tree of c4
with the records of c1 to c3) with an empty home folder. It passed in
1,460 s, with every sign-off group of the test command, both equivalence
proofs, the floorplan check with its spare counts, the reset and scan
simulations and both rule reports passing.

Run r13 is the release layout: ``make synth layout handoff`` on a clean
clone of commit c59feef with an empty home folder, its DEF equal to that
of c4 by SHA-256, then the views of c4 committed at 8fcf917 and pulled
into the clone, and ``signoff run signoff/pfl_linker.toml --record`` there,
followed by the project's own checks. The sign-off ended in SIGNOFF OPEN with 29 checks passed and only the cell-area goal open (``r13_signoff.txt``): setup +0.125 ns and hold +0.048 ns as in c2, power 64.250 mW, static drop 0.153%, DRC and LVS clean, and every view rebuilt equal to the committed ones. The floorplan check, the reset and scan simulations and both rule reports passed on the same clone.

6 Not run
=========

The whole sign-off was not run on c1 to c4 themselves, and the kit's extra
DRC rules were not run on any layout of release 1.2.
