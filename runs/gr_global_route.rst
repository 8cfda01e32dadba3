.. ===========================================================================
.. gr_global_route.rst : macro gaps, detours and the global route's timing
.. ===========================================================================

==========================================
Detours and global-route correlation
==========================================

The route stage times the design on its global routes twice, before and
after its repairs of slew, load and setup on them, and detailed routing
starts only if the second figure passes the stage's gate. In the release
1.1 layout (run r12) the global route read -7.819 ns before and -4.201 ns
after those repairs, against +0.130 ns at the sign-off, and the gate had
been widened to -5.0 ns and -500 ns to let it through. Release 1.0 read
-0.633 ns there against +0.143 ns at the end. The runs below find the
cause and move the global route's figure back towards the final slack.

1 Diagnosis on r12
==================

Run gr1 is ``make global-route`` on the stages of r12. It repeats the
route stage's global route and repairs and writes the same 6_1_global
summary (-7.819 and -491.546 ns, -4.201 and -239.225 ns) and the same DEF,
by SHA-256. The global routes are kept in 6_1_global.odb only as guides,
which are a gcell wider than the routes: an estimate from them reads
-4.465 ns, so ``scripts/report_detours.tcl`` reruns the stage to its
repairs and takes the figures from the live routes. It then reads
6_2_detail.odb, whose nets carry the same names, and extracts it with the
technology LEF's resistances, as the route stage does.

1.1 Late ends
-------------

The 20 worst setup ends after the repairs on the global routes (slow
corner, functional mode) are listed in the table below. The net given is
the one with the largest wire delay on the path, which is also its
largest load. Lengths are the global route's (GR) and the detailed
route's (DR), in um, with the longest layer. Each of the seven nets
joins a cell in channel 0 of a band (the west column) to the core beyond
the band's inner row, and each runs round by the band's second gap.

.. table:: Worst ends at global route, run r12

   ====  ==========  ========================================  ==========  ==========  =========  ==================  ==================  ===========
   Rank  Slack (ns)  End (register)                            Net         Load (pF)   Wire (ns)  GR length (um)      DR length (um)      Gap passed
   ====  ==========  ========================================  ==========  ==========  =========  ==================  ==================  ===========
   1     -4.201      track store 1/0 ``mem_din[46]``           net40005    0.683       1.751      4,385 (M3 2,729)    4,027 (M5 3,250)    south 2
   2     -4.164      track store 0/0 ``mem_din[46]``           net40005    0.683       1.751      4,385 (M3 2,729)    4,027 (M5 3,250)    south 2
   3     -2.993      ``u_neutral.neu_valid[0]``                net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   4     -2.932      cluster store 1/3 ``mem_din[23]``         net12439    0.544       0.936      3,933 (M5 2,117)    973 (M5 672)        north 2
   5     -2.760      cluster store 0/3 ``mem_din[23]``         net12439    0.544       0.936      3,933 (M5 2,117)    973 (M5 672)        north 2
   6     -2.744      ``u_neutral.g_bank[0].cand_q[15]``        net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   7     -2.707      ``u_neutral.g_bank[0].cand_q[13]``        net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   8     -2.664      ``u_neutral.g_bank[0].cand_q[14]``        net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   9     -2.636      ``u_apb_if.rdata_held[1]``                net15473    0.680       1.716      3,703 (M3 2,902)    3,520 (M5 2,811)    north 2
   10    -2.462      ``u_neutral.g_bank[0].cand_q[12]``        net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   11    -2.170      ``u_neutral.g_bank[0].cand_q[10]``        net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   12    -2.113      ``u_neutral.g_bank[0].cand_q[11]``        net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   13    -2.048      ``u_apb_if.rdata_held[13]``               net40728    0.649       1.650      3,722 (M3 2,930)    3,537 (M5 2,841)    north 2
   14    -2.008      cluster store 1/2 ``mem_din[23]``         net12439    0.544       0.936      3,933 (M5 2,117)    973 (M5 672)        north 2
   15    -2.008      cluster store 0/2 ``mem_din[23]``         net12439    0.544       0.936      3,933 (M5 2,117)    973 (M5 672)        north 2
   16    -2.007      ``u_trk_binner.g_queue[0].store[81]``     net41008    0.795       1.939      4,270 (M3 3,499)    4,001 (M5 3,425)    south 2
   17    -2.002      ``u_trk_binner.g_queue[0].store[108]``    net41008    0.795       1.939      4,270 (M3 3,499)    4,001 (M5 3,425)    south 2
   18    -1.999      ``u_apb_if.rdata_held[8]``                net40060    0.664       1.697      3,751 (M3 2,786)    3,533 (M5 2,779)    north 2
   19    -1.985      ``u_trk_binner.g_queue[0].store[75]``     net41008    0.795       1.939      4,270 (M3 3,499)    4,001 (M5 3,425)    south 2
   20    -1.983      ``u_neutral.g_bank[0].cand_q[8]``         net40389    0.616       1.279      4,192 (M5 1,807)    349 (M5 146)        north 2
   ====  ==========  ========================================  ==========  ==========  =========  ==================  ==================  ===========

Gaps are numbered from the west within each band: gap 1 lies between
columns 0 and 1, gap 2 between columns 1 and 2. In the north band gap 2
holds the north pins. Five of the seven nets (net40005, net41008 and the
three APB read nets) detour in the detailed route too, on Metal5 instead
of Metal3. The other two detour only in the global route: the detailed
route takes net40389 through the 10 um strip between the die edge and
column 0, no longer than its span, and net12439 nearly straight.

1.2 Gap capacity against demand
-------------------------------

North-south tracks through a gap are the Metal2 and Metal4 tracks across
its width at the middle of the rows that bound it, less those under a
power strap. Metal3 and Metal5 are counted along the gap's height, less
the reserved Metal5 groups and the straps, and carry east-west wires
only. Demand is the count of nets whose global route crosses the same
cut on the layer. The gaps of r12 are listed in the table below.

.. table:: Macro gaps at global route, run r12 (free tracks : nets)

   ==============  ================  =================  ==========  ==========  ==========  ==========
   Gap             x (um)            y (um)             Metal2      Metal4      Metal3      Metal5
   ==============  ================  =================  ==========  ==========  ==========  ==========
   south west      0 to 10.08        310.12 to 428.90   21 : 14     21 : 10     283 : 0     219 : 5
   south 1         794.56 to 874.56  310.12 to 428.90   167 : 166   156 : 148   283 : 93    161 : 31
   south 2         1659.04 to        310.12 to 320.06   332 : 310   311 : 352   24 : 14     14 : 4
                   1818.24
   south east      2602.72 to        255.70 to 320.06   360 : 148   339 : 201   154 : 51    86 : 22
                   2775.84
   north west      0 to 10.08        1532.14 to         21 : 14     21 : 17     154 : 2     106 : 7
                                     1596.50
   north 1         794.56 to 874.56  1532.14 to         167 : 166   156 : 164   154 : 37    82 : 9
                                     1596.50
   north 2         1659.04 to        1532.14 to         332 : 204   311 : 250   154 : 57    82 : 17
                   1818.24           1596.50
   north east      2602.72 to        1532.14 to         360 : 137   339 : 141   154 : 54    82 : 5
                   2775.84           1596.50
   ==============  ================  =================  ==========  ==========  ==========  ==========

The first gap of each band is full on Metal2 and Metal4, while the east
edges are 38 to 59% used. By their guides, 240 nets run more than 1 mm
and three times their span on the global route, most of them through the
second gaps.

1.3 Candidate causes
--------------------

* Gap width: confirmed. Channel 0 of each band reaches the core only
  through gap 1 (80 um) and the 10 um strip at the die edge, and both
  were full. The global route also ran out of tracks on its first pass
  and had to lay Metal4 closer than its tracks (1,116,373 tracks of
  capacity raised to 1,280,651), and the incremental routes after each
  repair left 1,604 and 3,107 tracks of overflow, which the router then
  cleared by leading nets round the congestion. The setup repair itself
  ended at +0.100 ns on the routes it was given.
* Metal5 over the gaps: ruled out. Metal5 runs east-west only, its free
  tracks through the gaps are a quarter to a half used, and it cannot
  carry a net past a macro row to the north or south.
* Channel placement (W3): not the cause. The channels hold 66 to 67%
  (south) and 72 to 73% (north) of their free area in cells, lane logic
  included, and with the same placement settings the wider gaps of run
  gr3 were 47 to 70% used.
* Read captures far from their SRAM (W4): ruled out for these ends. None
  of the 20 ends is a read capture. Once the gaps are widened, though,
  the read captures of cluster store 1/0 lead the worst ends (run gr7,
  below), because their nets must cross the north band's narrow first
  gap.
* Capacity adjustment: ruled out. The stage holds back no capacity
  (0.0 on Metal2 to Metal5), which already gives the gaps all their
  tracks; holding any back sends more nets round the columns.

1.4 Estimated parasitics
------------------------

The global route's estimates against the extraction of the detailed
route for the same nets (slow corner) are listed in the table below.

.. table:: Parasitics of global and detailed routes, run r12

   ==============  ==========  ==========  ==========  ==========  ==========  ==========
   Net             GR (um)     DR (um)     GR (ohm)    DR (ohm)    GR (pF)     DR (pF)
   ==============  ==========  ==========  ==========  ==========  ==========  ==========
   net40005        4,385       4,027       5,833       2,490       0.680       0.553
   net41008        4,270       4,001       6,295       2,599       0.780       0.650
   net15473        3,703       3,520       5,145       1,988       0.677       0.456
   net39782        4,838       4,532       5,116       3,709       0.678       0.526
   net40389        4,192       349         4,280       393         0.613       0.049
   net12439        3,933       973         3,546       1,145       0.521       0.132
   ==============  ==========  ==========  ==========  ==========  ==========  ==========

Where both routes detour, the global route reads 1.4 to 2.6 times the
resistance and 1.2 to 1.5 times the capacitance of the extraction. The
estimates take the platform's layer values, which give Metal2 and Metal3
five and three times the technology LEF's 0.52 ohm a um and a via 2 ohm
against 20, and the global route lays the detours on Metal3 where the
detailed route uses Metal5. On the stored routes of r12 the LEF's
resistances alone move the worst end from -4.465 to -3.331 ns.

2 Fixes
=======

* Floorplan, south band: column 2 (cluster store bank 3) stands at the
  core's east edge and column 1 midway, for two gaps of 201 um.
* Floorplan, north band: column 1 of the outer row stays next to the
  north pins. Column 1 of the inner row moves 29.76 um east, up to the
  pins' west end, which no macro of the band may cover (check
  ``north_gap``), for a first gap of 110 um. Column 2 of both rows moves
  as far, so that the second gap stays 159 um wide and 133 um remain at
  the east edge.
* Keep-outs: each gap of an inner row is free of cells from halo to
  halo, as the 80 um gaps were.
* Route stage: the estimates on the global routes take the technology
  LEF's resistances for Metal2 to Metal5 and Via1 to Via4, as the
  extraction does.
* ``make global-route`` stops the route stage after 6_1_global, so that a
  floorplan change is judged in minutes.

Pins, orientations, rows, channels, the reserved Metal5 groups and the
trunk rule are unchanged, and the route stage's gate is left as it was.

3 Runs
======

The runs are listed in the table below. Placement and tree slack are the
stage reports' worst setup slack at the slow corner, and the global-route
figures those of 6_1_global.summary, before and after the route stage's
repairs.

.. table:: Global-route runs

   ======  ==========================================  ==============  ==============  ===================  ===================  ==========
   Run     Change                                      Place WNS (ns)  Tree WNS (ns)   GR WNS (ns)          GR TNS (ns)          Overflow
   ======  ==========================================  ==============  ==============  ===================  ===================  ==========
   gr1     none (stages of r12)                        +0.03           +0.116          -7.819, -4.201       -491.5, -239.2       0
   gr2     south band columns                          not kept        +0.037          -1.483, -3.481       -46.0, -254.3        0
   gr3     gr2 with the north band's inner row at      -0.04           -0.111          -1.222, -0.350       -37.1, -1.9          0
           201 um gaps, LEF resistances in the
           estimates
   gr5     gr3 with the north band's inner column 1    +0.01           +0.023          -0.979, -1.975       -26.8, -3.8          0
           clear of the pins (110 um first gap)
   gr6     gr5 with the north band's column 2 moved    -0.10           +0.005          -3.583, -3.388       -163.7, -50.2        0
           by 29.76 um, not to the edge
   gr7     gr6 with no cells in the inner rows' gaps   -0.05           -0.001          -1.479, -0.903       -30.8, -8.7          0
   ======  ==========================================  ==============  ==============  ===================  ===================  ==========

Run gr2 shows that the worst ends follow the full gap: with the south
band's gaps at 51 to 73% the global route before the repairs read -1.483
ns, but the incremental routes after the repairs led nets from the north
band's channel 0 round its gap 2, and all 20 worst ends were such nets.
Run gr3 moved the north band's inner row to the south band's columns.
Run gr4, ``make layout`` on the same tree, stopped at the floorplan check
``north_gap``, because that row's column 1 covered the north pins' x
range. Run gr3 is kept as the measure of what 201 um gaps in both bands
give.

Run gr5 keeps the north band's inner column 1 clear of the pins. Its
first gap of 110 um is full again (211 nets on 229 Metal2 tracks), and
the global route fell back to Metal4 off its tracks once more. After the
repairs the worst end reads -1.975 ns, but the next one -0.499 ns and the
total only -3.8 ns. That end lies behind a net of 166 um span at the far
end of the north band's channel 2, which the global route led 1.9 mm
west to gap 2, because column 2 at the east edge had left that end of
the channel with no gap near it.

Run gr6 moves the north band's column 2 only as far as its inner column
1, so that the north band keeps a gap of 159 um beside the pins and one
of 133 um at the east edge. Its placement differed, and the south band's
gaps filled on Metal4 (372 nets on 391 tracks in gap 1, 390 in gap 2),
while 1,024 cells stood in gap 1 and 547 in gap 2, between the halos.
The worst ends were again behind nets of the south band's channel 0,
2.2 to 2.6 mm long. The route stage's repairs improved the total from
-163.7 to -50.2 ns but left -3.388 ns at the worst end.

Run gr7 keeps the gaps of the inner rows free of cells. The gaps of the
south band are then 57 to 72% used on Metal2 and Metal4, and the global
route needs no tracks beyond its own. The gaps of run gr7 are listed in
the table below.

.. table:: Macro gaps at global route, run gr7 (free tracks : nets)

   ==============  ================  =================  ==========  ==========  ==========  ==========
   Gap             x (um)            y (um)             Metal2      Metal4      Metal3      Metal5
   ==============  ================  =================  ==========  ==========  ==========  ==========
   south west      0 to 10.08        310.12 to 428.90   21 : 14     21 : 14     283 : 3     219 : 9
   south 1         794.56 to 995.52  310.12 to 428.90   419 : 277   391 : 224   283 : 13    161 : 5
   south 2         1780.00 to        310.12 to 320.06   419 : 300   391 : 242   24 : 2      14 : 0
                   1980.96
   south east      2765.44 to        255.70 to 320.06   21 : 21     21 : 19     154 : 0     122 : 0
                   2775.84
   north west      0 to 10.08        1532.14 to         21 : 14     21 : 14     154 : 3     106 : 8
                                     1596.50
   north 1         794.56 to 904.32  1532.14 to         229 : 211   212 : 189   154 : 27    82 : 3
                                     1596.50
   north 2         1688.80 to        1532.14 to         332 : 164   311 : 135   154 : 1     82 : 0
                   1848.00           1596.50
   north east      2632.48 to        1532.14 to         298 : 122   281 : 89    154 : 45    82 : 3
                   2775.84           1596.50
   ==============  ================  =================  ==========  ==========  ==========  ==========

The north band's first gap, held to 110 um by the pins, is still 89 to
92% used, and 16 of the 20 worst ends lie behind nets through it, 1.0 to
2.7 mm long: the read captures of cluster store 1/0, which the placement
put south of the band, away from the macro's output pins in channel 0
(W4), and ``u_neutral``'s candidate registers. The worst end reads
-0.903 ns and the 20th -0.129 ns.

4 Final layout
==============

Run gr8 is ``make layout`` on the tree of gr7 (commit 6afc34e), through
detailed routing to the final database and the GDS. Its route stage
repeats the global route of gr7 and writes the same summary. The flow's
final figures (pfl_linker.rpt, report of the placed cells) are compared
with those of r12 in the table below.

.. table:: Final layout against release 1.1

   =========================================  ==============  ==============
   Figure                                     r12             gr8
   =========================================  ==============  ==============
   global route before repair, WNS (ns)       -7.819          -1.479
   global route after repair, WNS (ns)        -4.201          -0.903
   global route after repair, TNS (ns)        -239.2          -8.7
   final setup WNS, slow corner (ns)          -0.002          +0.061
   final setup TNS (ns)                       -0.002          0.000
   final hold WNS, fast corner (ns)           +0.053          +0.058
   global route to final, WNS (ns)            4.199           0.964
   detailed-route and trunk rule faults       0               0
   standard cells                             130,171         128,902
   standard-cell area (um2)                   2,161,045       2,133,381
   repair buffers                             15,730          14,040
   longest detour on the global route (um)    4,421           2,543
   sign-off setup WNS (ns)                    +0.130          +0.133
   sign-off hold WNS (ns)                     +0.080          +0.080
   sign-off electrical items passed           19 of 19        19 of 19
   =========================================  ==============  ==============

The detailed route, the ECO and the trunk stage ended with no rule
fault, and ``make report-reserved`` and ``make report-trunks`` passed on
the final DEF. The sign-off figures of gr8 are from ``signoff run --only
slack,electrical`` on its layout (42 of 42 slack items and 19 of 19
electrical items passed), those of r12 from its whole sign-off. The
global route's worst end now lies 0.964 ns below the flow's final slack
and 1.036 ns below the sign-off's after the route stage's repairs,
against 4.199 and 4.331 ns in r12, and 1.540 ns below the final slack
before them. The aim of about 0.8 ns is missed by 0.16 ns, at the ends
behind the north band's first gap. The stage's gate was not changed; a
gate set from these figures would sit near -1.0 ns and -10 ns.

On the nets of the 20 worst ends the global route's estimates now lie
within 1.1 to 1.5 times the extraction's resistance and 0.65 to 1.35
times its capacitance where both routes take the same way (for example
net28870: 2,680 and 2,476 um, 1,846 and 1,489 ohm, 0.303 and 0.331 pF).
The one net that still detours in the global route alone is net41852
(2,515 um against 297 um), through the north band's first gap.

5 Open points
=============

* The north band's first gap cannot be wider than 110 um while the north
  pins keep their place and no macro covers them; it stays 89 to 92%
  used, and the worst ends at global route are behind it.
* The read captures of cluster store 1/0 are placed south of the band,
  so their read data crosses that gap (W4). Placing them in the channel
  is a placement change, not made here.
* By their guides, about 240 nets still run more than 1 mm and three
  times their span, as in r12, though the longest is 2.5 mm instead of
  4.4 mm. With column 2 of the south band at the east edge, the far end
  of its channel has no gap near it, and nets from there run west to gap
  2 and back (``doc/pictures/detours_gr7.png``); the worst of them reads
  -0.350 ns at global route in gr7.
* The layout of gr8 was checked by the sign-off's slack and electrical
  groups only, not by the whole sign-off (DRC, LVS, equivalence, power
  and the rest are unchecked).

