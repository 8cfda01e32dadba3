.. ===========================================================================
.. release_notes.rst : releases of pfl_linker
.. ===========================================================================

=========================
pfl_linker release notes
=========================

1 Release 3.0
=============

1.1 Status
----------

Release 3.0 keeps every neutral candidate of every event within the
specification's limits. It changes the schedule of the link and neutral
passes, and with it the RTL of most units, and it is laid out on a new
outline that the specification's floorplan section derives from its
frozen netlist. The frame, the latency, the event interval, the ports,
the register map and the memories are those of release 2.3. Its layout
is run pl65 (the committed flow), and the whole sign-off with
``--record`` on that build (run r33) ended in SIGNOFF FAIL: 28 checks
passed, the goal ``cell_area_um2`` is open, and the ``rtl`` check ended
in an error, since the machine killed its synthesis of the RTL for
memory beside the run's other groups. Run alone, the check passes (run
r33r), and ``signoff/pending`` lists the whole run's error as a fault of
the command's memory use (``tool:``). Every
project check passes. Release 3.0 is not signed off under the product's
rules while the cell-area goal is open.

1.2 What changed
----------------

* Function: the tracks are linked in order of arrival, two in every
  issue cycle from cycle 70, each lane with its own window of three bins
  picked from a register array of every cluster of the event. Lane ``k``
  adds its links into accumulator bank ``k``. One neutral pass of fixed
  timing then decides every neutral from final sums, two clusters a
  cycle in order of bin and slot (interface specification, section 6).
  ``LINKS_DROPPED`` and ``BANK_CONFLICTS`` never count, and
  ``NEUTRALS_DROPPED`` never counts within the limits. Charged
  candidates leave in order of arrival, neutrals in order of bin and
  slot.
* RTL: the track binner and track store (arrival order, no write
  queue), the cluster binner (window array writes, counts and rank
  bases by event parity), ``pfl_window`` (the array and the picks),
  ``pfl_sweep`` (now the issue unit), the match lane, the accumulator
  banks (one a lane), ``pfl_neutral`` (fixed pass with its cluster
  reader), the formatter (a charged queue of 24) and the two-port SRAM
  wrapper (port-B reads, and port-B compares in the memory test).
  ``pfl_acc_arb`` is removed. Synthesis gives 135,441 cells and 22,369
  registers (2.3: 123,107 and 18,949). The first whole sign-off (run r30,
  on layout pl63) missed setup by 0.064 ns from a bank's forward select
  through the add of both partials, so the neutral pass registers the
  partials before the add, within the same schedule (commit 1d16149).
* Design review: section 12 (H1 to H6, T1 to T4). The requirements
  describe a sweep of the bins in eta order and tracks stored by bin;
  release 3.0 keeps the bins, the window and the linking rule but
  departs from that description (H5).
* Verification: every case was generated again from the new model. The
  capacity case holds the uniform event whose lanes link to two
  clusters of bank 0 in each issue cycle, a variant with its even slots
  in another order, the linked full event and 12 random full events.
  Release 2.3 fails it with 86 of 1,920 promised neutrals missing and
  1,627 output mismatches; release 3.0 passes it (run cap14).
* Layout: the outline is 3,023.04 x 2,018.52 um. A hold stage follows
  the trunk stage, since the trunk stage's routes had left 24 lane paths
  0.060 ns short of hold (run sl60). The spare grid has a pitch of 215
  um and keeps clear of the placement blockages. CI and ``make signoff``
  no longer compare the pins with release 1.3. The trunk stage passed
  in its eleventh round on pl64, after six trials of other stages had
  not closed 42.62 um on the earlier placements (runs tr1 to tr6). The
  hold stage routes one net again whose legal route the sign-off's
  extraction split, which failed the parasitics check of the test command
  (runs ci39 and pl65).
* Configuration: the track items' bits 55:52, which the format holds at
  0, are listed as unread inputs, since the track store keeps the bin in
  their place.
* Views: renewed from pl65. Every port timing of the three Liberty
  views is within the hand-off bound (1.9, 1.1 and 0.7 ps).

1.3 Before and after
--------------------

Release 3.0 (run r33) is compared with release 2.3 (run r29) in the
table below.

.. table:: Releases 2.3 and 3.0

   ==================================  ==============  ==============
   Figure                              2.3 (r29)       3.0 (r33)
   ==================================  ==============  ==============
   setup slack, sign-off (ns)          +0.045          +0.133
   hold slack, sign-off (ns)           +0.050          +0.070
   synthesized cells                   123,107         135,441
   placed cells                        148,303         162,064
   standard-cell area (um2)            2,453,784       2,758,412
   die (um2)                           5,141,411       6,102,067
   power, workload (mW)                66.423          75.734
   static drop, workload (%)           0.158           0.100
   promised neutrals, capacity bench   1,748 of 1,792  1,920 of 1,920
   coverage, lines and branches (%)    99.59, 97.97    99.38, 97.60
   mutants caught                      27 of 30,       28 of 30,
                                       18 of 20        18 of 20
   clock trunks off rule (um)          0               0
   sign-off                            OPEN, 29        FAIL, 28
   ==================================  ==============  ==============

The mutant survivors are 9 and 26 of the first draw and 92 and 99 of the
control draw, none of which a test at the ports can see. Survivor 9
changes the charged queue's pointers only when two candidates are taken
while the queue holds at most one, which moves head and tail alike, and
the schedule never reaches that state, since the queue stays full until
an event's last charged arrival. Survivor 26 inverts an ``em_et`` bit of
the cluster input register, which the block stores but never reads.
Survivor 92 keeps a track SRAM's read request asserted, so that the macro
also reads in idle cycles whose data no register takes, and survivor 99
keeps a cluster SRAM's read capture enabled, which loads the data that
the next read capture would load. Survivors 2 and 28 of the first draw on
the RTL of 3cda1a4, in the track binner's bin counts, are caught by new
events of the ``limits`` case.

1.4 Not run, and open
---------------------

* The cell-area goal of at most 2,100,000 um2 stays open at 2,758,412
  um2.
* The trunk stage closes the report only late (round 11 of 12 on
  pl64 and pl65), and six other trials of it failed on earlier placements (record
  *Release 3.0: link pass in arrival order, fixed neutrals*).
* The kit's extra DRC rules and the timed gate-level fault run were not
  run.

Release 2.3 stays buildable from its commit (``git worktree add
../pfl-2.3 35c2a69``, then ``make signoff`` there).

2 Release 2.3
=============

2.1 Status
----------

Release 2.3 mends one fault of release 2.2 in a change of RTL and of the
layout's ECO stage, laid out once. Outline, macros, clocks, modes, port
budgets, pin positions, the frame, the latency and the register map are
those of release 2.2, so the chip takes 2.3 in its place. Its layout is
run pl59 (the committed flow, DEF 1066b5ad), and the whole sign-off with
``--record`` on that build (run r29) ended in SIGNOFF OPEN with every
check passed and the goal ``cell_area_um2`` open at 2,453,784 um2 against
2,100,000. ``--release`` was therefore not run. The project's checks pass
except two that stand in ``signoff/pending``: the capacity bench, which
finds 1,748 of 1,792 promised neutrals (key ``neutral_capacity``), and
the hand-off check of the slow Liberty view, which times
``cand_valid[0]`` 6.3 ps later than the routed netlist against its bound
of 5 ps (key ``timing_arcs_slow``). The requirement that every event of
up to 128 tracks and 128 clusters keeps every neutral is not met, and
release 2.3 is not signed off under the product's rules while the
cell-area goal is open.

2.2 What changed
----------------

* Function: a bank grants a neutral of bin ``b`` only when no entry for
  a cluster of bin ``b`` waits in its link queue, wherever the entry is
  stored (interface specification, section 6.4). In release 2.2 an entry
  stored below the queue's read index, after the ring had wrapped, was
  not counted, so that the neutral could leave early with a sum that
  missed its queued links, and ``SHARED_CLUSTERS`` could count one short.
* RTL: ``pfl_acc_arb`` alone. Synthesis gives 123,107 cells (123,043 in
  release 2.2) and the same 18,949 registers.
* Verification: the ``linkburst`` run ends with 17 wrap events that put a
  closed bin's entries at every place of the link queue, and the
  ``resets`` run with a core reset and the wrap event on the emptied
  queue. On release 2.2 they fail with 72 and 19 output mismatches
  (verification plan, section 4.7). The capacity case gains a uniform
  full event whose two lanes link to two clusters of bank 0 in every
  issue cycle, which loses 42 neutrals on both releases.
* Layout: the netlist's change gave global placement another start, and
  the lanes now lie in the east half and the formatter south of the
  middle of the west half. The ECO stage sizes up the tree driver of any
  register whose clock pin reads more than 0.22 ns of slew at the slow
  corner, since the sign-off holds register clock pins to 150 ps at the
  typical corner (one driver in pl59). The trunk stage passed in its
  twelfth round of at most 12.
* Views: renewed from pl59; release 2.2's are at commit 3103b7b. The
  slow Liberty view's timing of ``cand_valid[0]`` is 6.3 ps outside the
  bound and stands in ``signoff/pending``.

2.3 Before and after
--------------------

Release 2.3 (run r29) is compared with release 2.2 (run r27) in the
table below.

.. table:: Releases 2.2 and 2.3

   ==================================  ==============  ==============
   Figure                              2.2 (r27)       2.3 (r29)
   ==================================  ==============  ==============
   setup slack, sign-off (ns)          +0.131          +0.045
   hold slack, sign-off (ns)           +0.047          +0.050
   shift setup slack (ns)              +17.393         +17.205
   synthesized cells                   123,043         123,107
   placed cells                        146,996         148,303
   standard-cell area (um2)            2,437,046       2,453,784
   repair buffers (um2)                133,705         142,445
   clock tree (um2)                    66,347          70,089
   power, workload (mW)                65.692          66.423
   power, memory test run (mW)         91.505          93.858
   static drop, workload (%)           0.132           0.158
   promised neutrals, capacity bench   1,662 of 1,664  1,748 of 1,792
   global route WNS (ns)               -0.366          -0.513
   global route TNS (ns)               -0.8            -1.8
   coverage, lines and branches (%)    99.59, 97.97    99.59, 97.97
   mutants caught                      28 of 30,       27 of 30,
                                       18 of 20        18 of 20
   sign-off                            OPEN, 29        OPEN, 29
   ==================================  ==============  ==============

The capacity bench of release 2.3 holds one more event than release
2.2's, whose 42 lost neutrals release 2.2 loses as well. The mutant
survivors are 5, 8 and 14 of the first draw and 92 and 102 of the
control draw. Survivor 5 leaves the test value register of one cluster
SRAM's memory test collar without its reset. Read from the RTL, the
register is loaded from the controller's command at the collar clock edge
that starts a run, and its earlier value enters only the compare
pipeline's stages whose read flag is still 0, so its reset value reaches
no output. No test was written for it, and it stays a listed survivor.

2.4 Not run, and open
---------------------

* The cell-area goal of at most 2,100,000 um2 stays open at 2,453,784
  um2. It stands in ``signoff/pending`` with its causes.
* Neutrals are still lost: 44 of 1,792 in the capacity bench, 0.20 and
  0.26 an event in random full events, 17 in a uniform event with every
  link on bank 0's clusters, and 3 to 4 where the bins alternate between
  many and few clusters (verification plan, section 6). The causes are
  given in the interface specification, section 6.6. No change found
  keeps every full event within the specification's outline (design
  review, sections 10 and 11; records *Full-event change: trial on the
  model* and *Full-event schedule: model and review*).
* The slow Liberty view misses the hand-off check's bound on one port by
  1.3 ps, on the pessimistic side.
* The kit's extra DRC rules, the timed gate-level fault run and the
  physical checkerboard were not run, as in release 2.2.

Release 2.2 stays buildable from its commit (``git worktree add
../pfl-2.2 3103b7b``, then ``make signoff`` there).

3 Release 2.2
=============

3.1 Status
----------

Release 2.2 mends most of the neutral candidates that full events lost in
release 2.1, in one change of RTL and flow, laid out once. Outline,
macros, clocks, modes, port budgets, pin positions, the frame, the
latency and the register map are those of release 2.1, so the chip takes
2.2 in its place. Its layout is run pl57 (the committed flow, DEF
b481a1b6), and the whole sign-off with ``--record`` on that build (run
r27) ended in SIGNOFF OPEN with every check passed and the goal
``cell_area_um2`` open at 2,437,046 um2 against 2,100,000. ``--release``
was therefore not run. The project's checks pass except the capacity
bench of the promised neutrals, which finds 1,662 of 1,664 and stands in
``signoff/pending`` (key ``neutral_capacity``). The project's
equivalence step proves the synthesized netlist equal to the RTL and the
routed netlist equal to the synthesized one, as the sign-off's own check
proves both equal to the RTL. The requirement that
every event of up to 128 tracks and 128 clusters keeps every neutral is
not met, and release 2.2 is not signed off under the product's rules
while the cell-area goal is open.

3.2 What changed
----------------

* Function: a bank grants a neutral read beside a link update that reads
  nothing from its macro, when no entry of the neutral's bin is queued.
  Charged candidates reach the formatter 13 cycles after issue, five
  cycles ahead of the frame, into a charged queue of 10 entries, and the
  banks grant neutrals into a neutral queue of 24 entries ahead of their
  slots; charged candidates leave first, and neutrals still queued at the
  end of their frame are dropped and counted in ``NEUTRALS_DROPPED``. One
  secondary flag a cluster (interface specification, sections 6.1 and 6.3
  to 6.6).
* RTL: ``pfl_acc_arb``, ``pfl_acc_bank``, ``pfl_neutral``, ``pfl_sweep``,
  ``pfl_formatter``, ``pfl_pkg`` and ``pfl_linker``. Synthesis gives
  123,043 cells (112,031 in release 2.1) and 1,462 more registers.
* Verification: the testbench checks the promised neutrals of a frame
  (``+promised=1``); run ``fullevent`` gains the linked full event in bin
  order and at random, and ``limits`` the events whose last grants meet
  the next pass. The capacity bench (13 full events) runs in CI and in
  ``make signoff``. On release 2.1, ``fullevent`` misses 23 promised
  neutrals and the capacity bench 241.
* Layout: the channel of cluster bank 0 is fenced for its wrappers during
  global placement, and the trunk stage takes up to 12 rounds (run record
  *Release 2.2*).
* Views: renewed from pl57; release 2.1's are at commit 28b3205. The slow
  Liberty view's timing of ``cand_last`` is now within the bound, and its
  pending row is gone.

3.3 Before and after
--------------------

Release 2.2 (run r27) is compared with release 2.1 (run r25) in the table
below.

.. table:: Releases 2.1 and 2.2

   ==================================  ==============  ==============
   Figure                              2.1 (r25)       2.2 (r27)
   ==================================  ==============  ==============
   setup slack, sign-off (ns)          +0.102          +0.131
   hold slack, sign-off (ns)           +0.043          +0.047
   shift setup slack (ns)              +17.308         +17.393
   synthesized cells                   112,031         123,043
   placed cells                        135,853         146,996
   standard-cell area (um2)            2,233,104       2,437,046
   registers (um2)                     1,111,658       1,204,620
   logic (um2)                         837,594         918,856
   repair buffers (um2)                109,510         133,705
   hold buffers (um2)                  42,208          37,059
   clock tree (um2)                    60,095          66,347
   power, workload (mW)                64.068          65.692
   power, memory test run (mW)         89.050          91.505
   static drop, workload (%)           0.170           0.132
   neutrals of the linked full event   118             128
   promised neutrals, capacity bench   1,423 of 1,664  1,662 of 1,664
   random full, lost an event (model)  9.9, 30.1       0.20, 0.26
   global route WNS (ns)               -1.983          -0.366
   global route TNS (ns)               -41.3           -0.8
   timed endpoints                     77,794          84,246
   sign-off                            OPEN, 29        OPEN, 29
   ==================================  ==============  ==============

The model figures are random full events without and with links (runs
cap1 and cap6).

3.4 Not run, and open
---------------------

* The cell-area goal of at most 2,100,000 um2 stays open at 2,437,046 um2,
  203,942 um2 above release 2.1, most of it the formatter's queues. It
  stands in ``signoff/pending`` with its causes.
* Neutrals are still lost: 2 of 1,664 in the capacity bench, 0.20 and 0.26
  an event in random full events, 17 in a uniform event with every link
  on bank 0's clusters, and 3 to 4 where the bins alternate between many
  and few clusters (verification plan, section 6). The causes are given in
  the interface specification, section 6.6. The design review's finding
  N11 kept the neutral queue at 24 entries. Of the losses of random full
  events, 18 of 20 without links and 22 of 26 with links are set by the
  sweep's timing, and no neutral pass avoids them (run cap7; verification
  plan, section 6.3).
* The kit's extra DRC rules, the timed gate-level fault run and the
  physical checkerboard were not run, as in release 2.1.

Release 2.1 stays buildable from its commit (``git worktree add
../pfl-2.1 28b3205``, then ``make signoff`` there).

4 Release 2.1
=============

4.1 Status
----------

Release 2.1 mends three faults of release 2.0 in one change of RTL and
flow, laid out once: a full event of 8 tracks and 8 unlinked clusters a
bin lost 10 neutral candidates, a burst of links of both lanes into one
accumulator bank dropped a link and left its pT in the cluster's neutral,
and the placement padding of the manufacturability rules was lost after
the placement stage. Outline, macros, clocks, modes, port budgets, pin
positions and the register map are those of release 2.0, so the chip
takes 2.1 in its place. Its layout is run pl40 (the committed flow, DEF
cb2cc728, equal to run pl39), and the whole sign-off with ``--record`` on
that build (run r25) ended in SIGNOFF OPEN with every check passed and
the goal ``cell_area_um2`` open at 2,233,104 um2 against 2,100,000.
``--release`` was therefore not run. The project's checks pass, the
padding check on the final DEF among them (0 of 35,675 cells without
their padding), except the slow Liberty view's timing of ``cand_last``,
which lies 5.4 ps outside the 5 ps bound and stands in
``signoff/pending`` (key ``timing_arcs_slow``). Release 2.1 is not signed
off under the product's rules while the cell-area goal is open.

4.2 What changed
----------------

* Function: an entry that finds its home bank's link queue full goes to
  the other bank's queue for the cluster's secondary sum, so no link is
  lost and every sum is exact; ``LINKS_DROPPED`` reads 0. The neutral pass
  takes each bin from its closing cycle ``R_b`` and grants into the
  formatter slots that the charged candidates leave free (interface
  specification, sections 6.3 and 6.4). A full event of 8 tracks and 8
  clusters a bin now keeps all 256 candidates. Random full events still
  lose neutrals where fewer slots stay free than they hold clusters
  (verification plan, section 6).
* RTL: ``pfl_acc_arb``, ``pfl_acc_bank``, ``pfl_neutral``, ``pfl_sweep``,
  ``pfl_regs`` and ``pfl_linker``. Synthesis gives 112,031 cells (111,097
  in release 2.0) and 15 fewer registers.
* Verification: new bench runs ``fullevent`` and ``linkburst``; the
  conflict traffic moves into ``linkburst`` and the two random runs become
  one, so the bench keeps twelve runs. Both new runs fail on release 2.0.
* Layout: every stage that legalizes sets the padding again, and ``make
  check-padding`` checks it on the final DEF in CI and in ``make
  signoff``. The write queue of cluster bank 0 is held on the core side
  of its macro column during placement, the formatter's spare groups
  stand among its output registers, and the route stage's gate on the
  worst end is -2.0 ns (run record *Release 2.1*).
* Views: renewed from pl40; release 2.0's are at commit 3900379.

4.3 Before and after
--------------------

Release 2.1 (run r25) is compared with release 2.0 (run r24) in the table
below.

.. table:: Releases 2.0 and 2.1

   ==================================  ==============  ==============
   Figure                              2.0 (r24)       2.1 (r25)
   ==================================  ==============  ==============
   setup slack, sign-off (ns)          +0.069          +0.102
   hold slack, sign-off (ns)           +0.045          +0.043
   shift setup slack (ns)              +17.830         +17.308
   synthesized cells                   111,097         112,031
   placed cells                        135,425         135,853
   standard-cell area (um2)            2,244,444       2,233,104
   registers (um2)                     1,112,610       1,111,658
   logic (um2)                         841,767         837,594
   repair buffers (um2)                108,866         109,510
   hold buffers (um2)                  40,439          42,208
   clock tree (um2)                    68,356          60,095
   power, workload (mW)                66.374          64.068
   power, memory test run (mW)         91.164          89.050
   static drop, workload (%)           0.136           0.170
   cells without their padding         20,274          0
   neutrals of the uniform full event  118             128
   links dropped, ``linkburst`` run    1, then 17      0
   global route WNS (ns)               -0.585          -1.983
   global route TNS (ns)               -8.9            -41.3
   timed endpoints                     77,842          77,794
   sign-off                            OPEN, 28        OPEN, 29
   ==================================  ==============  ==============

The padding figure of release 2.0 is that of its final DEF under the new
check (run pd1). Run r25 also compared the lock, which run r24 could not
reach, so it counts 29 checks.

4.4 Not run, and open
---------------------

* The cell-area goal of at most 2,100,000 um2 stays open at 2,233,104 um2.
  It stands in ``signoff/pending`` with its causes.
* The slow Liberty view times ``cand_last`` 5.4 ps later than the routed
  netlist, against the hand-off check's bound of 5 ps. It stands in
  ``signoff/pending`` under ``timing_arcs_slow``; the view is the
  pessimistic side.
* Random full events still lose neutrals: 9.9 an event on average without
  links and 30.1 with every track linked, against 32.8 and 35.2 in release
  2.0 (run cap1). A full event keeps every neutral only when the charged
  candidates leave every frame slot from its first closed bin to the
  neutrals.
* The global route reads 2.09 ns below the final slack, beyond the aim of
  about 1.0 ns; the route gate was moved to -2.0 ns on the evidence of run
  pl39.
* The kit's extra DRC rules, the timed gate-level fault run and the
  physical checkerboard were not run, as in release 2.0.

Release 2.0 stays buildable from its commit (``git worktree add
../pfl-2.0 3900379``, then ``make signoff`` there).

5 Release 2.0
=============

5.1 Status
----------

Release 2.0 adds an at-speed memory test of the 14 SRAMs through the
functional path and carries the status counter of ECO 1 in the RTL. It
is a new base layout on the floorplan of release 1.2, with the outline,
macros, clocks, modes, port budgets and pin positions of release 1.3, so
that the chip takes it in place of release 1.3. Its layout is run pl31,
rebuilt equal in run r23 from a clean clone with an empty home folder.
The whole sign-off of the base configuration with ``--record`` on that
build (run r24) ended in SIGNOFF OPEN, with every check passed and the
goal ``cell_area_um2`` open at 2,244,444 um2 against 2,100,000, as the
design review expected (finding B3). ``--release`` was therefore not run.
The memory test configuration measured 91.164 mW and a static drop of
0.145% on the memory test run (run mp31, on the same build). The
project's checks passed (scan shift through every chain, the reset
simulation of the RTL and of the routed netlist with ``scan_out``
compared, both rule reports, the floorplan check, the pin comparison with
release 1.3 and the fault bench; runs r23 and ci22). The first release
2.0 layout (runs pl27, r21 and r22) failed the clock-trunk report with
43.04 um of trunk wire off Metal4 and Metal5 east of cluster store 1/3,
which the channel fence of cluster bank 3 ended. Release 2.0 is not
signed off under the product's rules while the cell-area goal is open.

5.2 What changed
----------------

* Function: ``MBIST_CTRL`` (0x0C0) and ``MBIST_STATUS`` (0x0C4) start a
  March C- run over every word of all 14 SRAMs at once, with a solid and a
  checkerboard background, and report a fail bit per macro (interface
  specification, section 10). Bit 1 of the start inverts the expected data,
  so a good die reports every macro failing. A run and an event start are
  exclusive, the event winning in one cycle. Slot 7 counts
  ``BANK_CONFLICTS`` as in release 1.3, from the RTL.
* RTL: a new unit ``pfl_mbist`` and a test collar in each SRAM wrapper
  (specification, section 11). The RTL freeze of release 1.0 was lifted
  for this change alone. Synthesis gives 111,097 cells (108,312 in
  release 1.2), and the memory test 46,072 um2 of them before placement.
* Verification: two new bench runs, ``mbist`` and ``modes``, bring the
  bench to its twelve runs, and a project fault bench with faulty SRAM
  models checks that each fault sets exactly its macro's fail bit
  (verification plan, sections 4 and 9).
* Layout: registers at the SRAM pins are placed at their pins, held
  while the tree stage legalizes and set back where its repair moved them
  more than 20 um; the collars' compares sit in the band channels and the
  controller in the middle of the core; the channel of cluster bank 3
  holds only its wrappers' cells during placement; every scan chain ends
  on a register with the core reset, and a new spare pool is placed at
  release 1.2's size and scheme (run record *Release 2.0 layouts*).
* Views: the views of release 2.0 are in ``views/``, those of release 1.3
  under ``views/release-1.3/`` and those of release 1.2 under
  ``views/release-1.2/``. The LEF's pins equal release 1.3's.
* ``eco/`` and the ECO configuration left main. Release 1.3 is built from
  its commit.

5.3 Before and after
--------------------

Release 2.0 (run r24) is compared with release 1.3 (run r14) in the table
below.

.. table:: Releases 1.3 and 2.0

   ==================================  ==============  ==============
   Figure                              1.3 (r14)       2.0 (r24)
   ==================================  ==============  ==============
   setup slack, sign-off (ns)          +0.125          +0.069
   hold slack, sign-off (ns)           +0.047          +0.045
   shift setup slack (ns)              +17.061         +17.830
   synthesized cells                   108,312         111,097
   placed cells                        130,563         135,425
   standard-cell area (um2)            2,168,282       2,244,444
   registers (um2)                     1,077,982       1,112,610
   logic (um2)                         809,857         841,767
   repair buffers (um2)                105,712         108,866
   hold buffers (um2)                  42,687          40,439
   clock tree (um2)                    61,118          68,356
   power, workload (mW)                64.252          66.374
   power, memory test run (mW)         --              91.164
   static drop, workload (%)           0.153           0.136
   static drop, memory test (%)        --              0.145
   wire, Metal2 (m)                    1.724           1.807
   wire, Metal3 (m)                    3.276           3.414
   wire, Metal4 (m)                    1.897           2.026
   wire, Metal5 (m)                    2.096           2.187
   global route WNS (ns)               -0.444          -0.585
   global route TNS (ns)               -0.9            -8.9
   timed endpoints                     74,672          77,842
   sign-off                            PASS, 31        OPEN (goal), 28
   ==================================  ==============  ==============

Release 1.3's cell figures are those of release 1.2 (run r13), whose
cells ECO 1 did not change.

5.4 Not run, and open
---------------------

* The cell-area goal of at most 2,100,000 um2 stays open at 2,244,444 um2,
  76,162 um2 above release 1.2, of which 67,000 um2 are the memory test's
  registers, logic and clock gates. It stands in ``signoff/pending`` with
  its causes.
* The kit's extra DRC rules run outside the sign-off and CI (``make
  drc-extra``). On the release 2.0 GDS (run xd5, 9,651 s) they found the
  12,294 markers of releases 1.1 to 1.3, all inside the kit's SRAMs, and
  none in the block's own wiring.
* The fault bench runs with the bench's own SRAM models, on the RTL and on
  the routed netlist of the layout (run lfb1: 17 of 17 cases pass, and 13
  of 13 fail without their fault), with timing off; it has no timed
  gate-level run.
* Bit scrambling of the column-multiplexed macros is not known from the
  kit, so the checkerboard is logical only.

Release 1.3 stays buildable from its commit (``git worktree add
../pfl-1.3 784d33b``, then ``make signoff`` there).

6 Release 1.3
=============

6.1 Status
----------

Release 1.3 is ECO 1 on the layout of release 1.2. Status counter 7
(0x11C), which read 0, becomes ``BANK_CONFLICTS``, and nothing else in the
function changes. The change is made on the spare cells of the 1.2 layout
in the metal and via layers alone, and the ECO configuration of the
sign-off is the one signed off for this release. Its layout is run ec7,
rebuilt equal by SHA-256 in run r14 from a clean clone with an empty home
folder. The whole sign-off of the ECO configuration with ``--record`` in
run r14 ended in SIGNOFF PASS with 31 checks, and ``signoff run
signoff/pfl_linker_eco1.toml --release`` after it, run rel14, in SIGNOFF
PASS with 32 checks and the record's 19 figures within their bounds. The
project's checks of runs ck1 and r14 passed apart from the reset
simulation of the routed netlist.

6.2 What changed
----------------

* Function: ``BANK_CONFLICTS`` counts the cycles in which both lanes bring
  a link to one accumulator bank for two different clusters, two cycles
  after the link (interface specification, sections 6.3 and 8.3). The
  RTL, the model, the testbench and the cases change by the patches in
  ``eco/``, and the patched bench passes 10 of 10 runs.
* Layout: 123 of the 1,701 spare cells in 15 groups, 105 new nets and 364
  connections (specification, section 10.6). The event nets were found in
  the 1.2 netlist, the event wire is repeated by nine grid buffers into a
  second event register beside the counter, and the read bits join the
  register unit's read multiplexer beside the counter, so that the read
  data still meets its 6.4 ns crossing bound (run ec7, +0.148 ns).
* Masks: Metal2 to Metal5 and Via1 to Via4 change (run ck1). Metal1 and
  every base layer are those of release 1.2.
* Views: the views of release 1.3 are written to ``views/`` and those of
  release 1.2 are kept under ``views/release-1.2/``. The spare table marks
  the spares used, and the mapping table ``pfl_linker_eco1_map.csv`` gives
  the function built on each spare.

6.3 Before and after
--------------------

Release 1.3 (run r14, masks from ck1) is compared with release 1.2 (run
r13) in the table below.

.. table:: Releases 1.2 and 1.3

   ==================================  ==============  ==============
   Figure                              1.2 (r13)       1.3 (r14)
   ==================================  ==============  ==============
   setup slack, sign-off (ns)          +0.125          +0.125
   hold slack, sign-off (ns)           +0.048          +0.047
   shift setup slack (ns)              +17.06          +17.061
   placed cells                        130,563         130,563
   cells added, removed, moved,        --              0
   resized
   spare cells used                    0 of 1,701      123 of 1,701
   standard-cell area (um2)            2,168,282       2,168,282
   nets rerouted                       --              374
   wire length (m)                     8.983           8.993
   power, workload (mW)                64.250          64.252
   static drop, worst rail (%)         0.153           0.153
   timed endpoints                     74,600          74,672
   masks changed                       --              8 (ck1, r14)
   sign-off                            OPEN (goal)     PASS, 31 checks
   ==================================  ==============  ==============

6.4 Not run, and open
---------------------

* The cell-area goal of at most 2,100,000 um2 stays open in the base
  configuration, 2,168,282 um2 in release 1.2. A change in the metal
  layers cannot move it, so the ECO configuration does not carry it.
* The four-state reset simulation of the ECO's routed netlist leaves
  ``scan_out[0]`` to ``[4]`` and ``[6]`` unknown after reset, since those
  chains end on SRAM read captures without reset (runs ck1 and r14). The
  same holds on the 1.2 netlist. It stands in ``signoff/pending`` as
  ``eco1_reset_sim``.
* The kit's extra DRC rules ran outside the sign-off on the ECO layout
  (``make eco1-drc-extra``, run xd4, 8,593 s) and on the rebuilt 1.2
  layout (run xd3): the same 12,294 markers as on release 1.1, all inside
  the kit's SRAM macros and cell ``RM_IHPSG13_2P_ROWDEC6``, none in the
  block's own wiring.
* The router moved 162 nets beside the changed ones; they are checked by
  the whole sign-off like every other net.

Release 1.2 stays buildable from its commit (``git worktree add
../pfl-1.2 e5b4090``, then ``make signoff`` there).

7 Release 1.2
=============

7.1 Status
----------

Release 1.2 is a new base layout for metal-only ECOs, made from the RTL
of release 1.1, which is unchanged, as are the testbench, the outline,
the pins and their order, the macro orientations, the reserved Metal5
groups, the trunk rule and every sign-off limit. Its layout, run ``r13``
(``make signoff`` on a clean clone of commit c59feef, with the views committed at 8fcf917 with an empty home
folder, the stages of run c4), passed every check of the whole sign-off with ``--record`` (29 checks), both rule reports and the project's own checks passed, and the run ended in SIGNOFF OPEN: the cell-area goal is open and stands in ``signoff/pending`` with its best figure and what limits it. ``signoff run --release`` was therefore not run, as it passes only with nothing open. A clean clone of commit 7babe83 with an empty home folder passed the test command in 1,460 s (run ci13).

7.2 What changed
----------------

* Spare cells: 1,701 cells in 85 groups (22,495 um2, 1.04% of the
  standard-cell area), enough for two 16-bit saturating status counters
  with their APB read path near the register and APB units and for small
  fixes anywhere. Spare gates have tied inputs, open outputs and a
  dont-touch flag; the 111 spare flip-flops are clocked and scanned. The
  flow writes their table, which is committed beside the views
  (``views/pfl_linker_spares.csv``). The specification's floorplan
  section, 6.1, gives the scheme and the integration notes, section 12,
  its use.
* Floorplan: the gaps between the macros of each band's inner row are
  201 um in the south band and 110 and 159 um in the north band, where
  they were 80 um, and hold no cells. The first gap of each band was full
  at global route, and nets into the west channels ran up to 4 mm round
  the second gap (runs gr1 to gr8).
* Placement: SRAM read-capture registers that a macro output drives
  without a buffer are set in the macro's channel after the first global
  placement (run c2). Most of those of the north band's inner row stood
  on the core side of their macro.
* Route stage: estimates on the global routes take the technology LEF's
  resistances, the hold rounds repair only ends under their margin (run
  hd1), and the route gate is back at -1.0 ns worst and -10 ns total,
  from the measured difference between the global route and the final
  slack.
* Repair ledger: a top port whose pin has no net in the timer is booked
  on the port's net, where the ledger stopped before.

7.3 Before and after
--------------------

The figures of the three releases are compared in the table below.

.. table:: Releases 1.0, 1.1 and 1.2

   ==================================  ==============  ==============  ==============
   Figure                              1.0 (rel1)      1.1 (r12)       1.2 (r13)
   ==================================  ==============  ==============  ==============
   setup slack, sign-off (ns)          +0.143          +0.130          +0.125
   hold slack, sign-off (ns)           +0.036          +0.080          +0.048
   global route after repairs (ns)     -0.633          -4.201          -0.444
   power on the workload (mW)          93.373          62.832          64.250
   static IR drop                      --              0.110%          0.153%
   placed cells                        132,862         130,171         130,563
   standard-cell area (um2)            2,167,760       2,161,045       2,168,282
   of which spare cells (um2)          0               0               22,495
   repair buffers                      16,124          15,730          13,709
   hold buffers                        3,167           4,257           3,685
   clock tree cells                    3,355           3,180           3,246
   ==================================  ==============  ==============  ==============

7.4 Not run, and open
---------------------

The cell-area goal of at most 2,100,000 um2 is still missed, by 68,282
um2, of which 22,495 are the spares. It stands in ``signoff/pending``
with what limits it, after three attempts of this release: hold rounds
to their margin (hd1), wider band gaps (gr8) and an earlier SRAM clock
(hd2 to hd4, which missed setup). ``signoff run --release`` was not run, since a goal is open. Setup at the sign-off is
+0.125 ns, 0.005 ns below release 1.1, at a cluster-store read capture behind a buffer of the first placement's repair, and hold +0.048 ns, 0.032 ns below 1.1, since the hold rounds no longer pad ends that meet their margin. Power rose from 62.832 to 64.250 mW with the 111 clocked spare flip-flops and the new placement. The kit's extra DRC rules were not run on the 1.2 layout.
No ECO has yet been made on the spares. Releases 1.1 and 1.0 stay
buildable from their commits (``git worktree add ../pfl-1.1 33f24fc``
or ``12774b1``, then ``make signoff`` there).

8 Release 1.1
=============

8.1 Status
----------

Release 1.1 takes power and cell area out of release 1.0 without changing
the block's function at its pins, its outline, pins, macro places,
reserved Metal5 groups, trunk rule or any sign-off limit. Its layout, run
``r12`` (stages of commit 724a57d, views committed at 23d2818), passed
every check of the whole sign-off with ``--record``, with both rule
reports and the project's own checks passing, and the run ended in
SIGNOFF OPEN: of the two goals of the release, power is met and cell area
is not, and that goal stands in ``signoff/pending`` with its best figure
and what limits it. ``signoff run --release`` was therefore not run, as
it passes only with nothing open, and 1.1 is a release candidate, not a
release. Release 1.0 (section 7) stays the signed-off release. A clean
clone of commit 3559bf6 with an empty home folder passed the test command
and rebuilt every view equal to the committed ones (run ``ci12``).

8.2 What changed
----------------

* RTL: the register groups that hold their value in most cycles of the
  event frame load behind clock gates of the existing wrapper, 52 more
  gates over 4,410 flip-flops: the binners' write-queue stores, the SRAM
  wrappers' input registers and read captures, the accumulator banks'
  stages, the neutral candidate and the formatter's ``cand_data`` halves.
  The scan and clock-gate test bypass is unchanged. The specification's
  clocking section lists each group and its enable activity.
* Layout: shared tie cells for constant pins, a scan-enable tree of its
  own, scan chains in the order of the leaf clock buffers after the tree,
  a hold margin of 0.05 ns at SRAM inputs in place of 0.10, setup repair
  on the global routes, and the route gate at -5.0 ns worst and -500 ns
  total.
* Extraction: the flow extracts with the technology LEF's resistances, as
  the sign-off does. Before, it read via cuts at 2 ohm where the LEF gives
  20, and the first 1.1 layout (run r11) closed at +0.077 ns on the flow's
  extraction but failed the sign-off at -0.183 ns, with 25 pins over the
  slew limit. The route stage now releases the scan-enable tree while it
  repairs limits, and the ECO stage repairs limits once more, sizes for
  setup and widens nets whose pins near the slew limit.
* Constraints: the fanout limit of 8 in both modes stays, with its reason
  beside it: Liberty's default fanout limit, which the sign-off holds.
* Views: every hand-off view is rebuilt from r12, its SPEF and timing
  views with the LEF's resistances.

8.3 Before and after
--------------------

.. table:: Release 1.0 against release 1.1

   ==========================  ===================  ===================
   Figure                      1.0 (cl2, pw0)       1.1 (r12)
   ==========================  ===================  ===================
   power on the workload       93.373 mW            62.832 mW
   flip-flops                  52.594 mW            29.574 mW
   clock tree                  23.424 mW            15.333 mW
   flip-flops on a free clock  6,006                1,489
   clock gates                 99                   151
   setup slack, slow corner    +0.143 ns            +0.130 ns
   hold slack, fast corner     +0.036 ns            +0.080 ns
   synthesized cells           109,740              108,312
   placed standard cells       132,862              130,171
   standard-cell area          2,167,760 um2        2,161,045 um2
   repair buffers              16,124               15,730
   hold buffers                3,167                4,257
   scan-only hold buffers      527                  128
   tie cells                   2,553                2,788
   scan-enable buffers         2,867                2,429
   clock insertion, slow       1.969 ns             2.196 ns
   static IR drop              0.166%               0.110%
   wire length                 8.62 m               9.08 m
   ==========================  ===================  ===================

Setup slack is 0.013 ns below release 1.0's, at a cluster-store SRAM
read capture, where the ECO stage's clock-buffer sizing leaves it (the
flow aims at 0.10 ns on its own extraction, and reads that end lower than
the sign-off does). The cell-area goal (at most 2,100,000 um2) is
missed by 61,045 um2; the run record *Area recovery in the layout* gives
the seven attempts. The 1.0 power figures are those of run pw0, the
sign-off's power check on a clean rebuild of 12774b1.

8.4 Not run, and open
---------------------

* ``signoff run --release``: not run, since the cell-area goal is open.
* The kit's extra DRC rules ran outside the sign-off on the layout of
  r12 (``make drc-extra``), and found 12,294 markers in 10,212 s (run
  xd2), 12,288 of ``metal1_pin_Offgrid`` inside the kit's single-port SRAM
  macros and 6 of ``M2.c1`` inside the kit's cell
  ``RM_IHPSG13_2P_ROWDEC6`` of the two-port SRAMs, and none in the block's
  own wiring. The same markers stood in the layout of release 1.0 (run
  xd0). The chip's DRC must waive or answer those inside the kit's macros.
* As in release 1.0: capture at speed, memory test, the drop along the
  TopMetal1 straps with the chip's connections, and Liberty views of the
  shift mode.
* The testbench was held fixed. Two new mutant survivors of the gated RTL
  are answered by reasoning in the verification plan; the mutant score is
  26 of 30, at the bar.

9 Release 1.0
=============

9.1 Status
----------

Release 1.0 is the routed ``pfl_linker`` block of commit 12774b1, the
layout of run ``cl2`` with the ECO stage that sizes the SRAM clock
buffers. It was rebuilt from a clean checkout with an empty home folder on
a freshly installed machine by ``make signoff`` and ``make handoff`` (run
``rel1``), and ``signoff run signoff/pfl_linker.toml --release`` then
ended in SIGNOFF PASS with 31 checks passed and nothing pending (run
``rel1r``). Figures in these notes name the run that gave them. Run
``cl2`` (commit ec76c38) is the whole sign-off with ``--record``, and run
``ho2`` its hand-off build, both on the same layout. The commits after
12774b1 add a scan hold report, run records and these notes, and change no
design file, constraint or layout stage.

9.2 Content
-----------

The release holds the RTL and testbench, the constraints of both modes,
the flow that builds the layout from them, the sign-off configuration and
the hand-off views listed in the table below. Each view is rebuilt by
``make handoff`` and read back by a check that fails the build on a fault.

.. table:: Hand-off views

   ==============================  ========================================  ================================
   View                            Content                                   Held
   ==============================  ========================================  ================================
   ``pfl_linker.gds``              merged layout, dates fixed                manifest, SHA-256
   ``pfl_linker.def``              routed layout                             manifest, SHA-256
   ``pfl_linker.v``                layout netlist with scan, no fillers      manifest, SHA-256
   ``pfl_linker_power.v``          the same with supply connections          manifest, SHA-256
   ``pfl_linker_CORNER.spef``      parasitics, slow, typ and fast            manifest, SHA-256
   ``pfl_linker_scan_chains.txt``  chain order                               manifest, SHA-256
   ``pfl_linker.lef``              abstract, reserved Metal5 groups open     committed under ``views/``
   ``pfl_linker_CORNER.lib``       Liberty view, slow, typ and fast          committed under ``views/``
   ``pfl_linker_MODE.sdc``         constraints of ``func`` and ``shift``     committed under ``views/``
   ==============================  ========================================  ================================

The rule scripts ``scripts/report_clock_trunks.tcl`` and
``scripts/report_reserved_tracks.tcl`` are delivered with the views, with
their usage note in the scripts' own README.

9.3 Targets and figures
-----------------------

Every target of the specification is listed in the table below beside
its figure.

.. table:: Targets and figures

   =============================  ===========================================  ==========================================  ==========
   Target                         Specification                                Figure                                      Run
   =============================  ===========================================  ==========================================  ==========
   core clock                     155 MHz at the slow corner, 5% OCV,          setup slack +0.143 ns                       cl2, rel1r
                                  0.2 ns uncertainty
   hold                           met at the fast corner, 50 ps uncertainty    +0.036 ns, both modes                       cl2, rel1r
   scan shift                     25 MHz                                       setup +17.9 ns, hold +0.036 ns              cl2
   APB clock                      50 MHz, asynchronous                         met; every crossing has its scheme          cl2
   port budgets                   track 2.6 ns, cluster 3.2 ns, candidate      in the SDCs as specified, and every         cl2
                                  2.9 ns, APB 10 ns                            port path meets setup and hold
   event interval                 128 cycles                                   128 cycles on the sustained workload        cl2
   latency                        fixed, at most 224 cycles                    224 cycles for every event                  cl2
   size                           about 105,000 cells, ``LANES`` 1 or 2        109,740 synthesized, 132,862 placed,        syn3, cl2
                                                                               ``LANES`` = 2
   macros                         14                                           14, 969,168 um2                             cl2
   outline                        3:2 at 58% starting utilization              2,775.84 x 1,852.20 um, 5,141,411 um2       cl2
   pin edges                      streams west, candidates east, APB and       262 west, 131 east, 103 north               cl2
                                  scan north
   signal layers                  Metal1 to Metal5                             Metal2 to Metal5 used                       cl2
   static IR drop                 3% per rail                                  0.166%                                      cl2
   DRC, LVS                       no marker, every pin on its net              0 markers, 12 of 12                         cl2
   clock trunks                   nothing off Metal4 and Metal5 outside pin    0 um, 801 trunk nets                        cl2, ho2
                                  access
   reserved Metal5 tracks         no wire                                      none on the 69 groups                       cl2, ho2
   full scan                      eight chains                                 16,942 flops, all chains shift              cl2
   reset                          no control output unknown after reset        four-state simulation passes                cl2
   equivalence                    netlists equal to the RTL                    synthesized and routed netlists equal       cl2
   power                          measured on the workload                     93.4 mW                                     cl2
   =============================  ===========================================  ==========================================  ==========

9.4 Not run
-----------

The items below were not run, or were run only in part.

* The kit's extra DRC rules. The sign-off leaves them out at a release of
  over 10,000 cells, and they take over an hour on one core at this die
  size. The chip's DRC must run them over the block.
* Capture at speed. Only the scan shift mode is timed and signed off.
* Memory test. The SRAMs' BIST ports are tied inactive, so the block gives
  no test access to its memories.
* Drop along the TopMetal1 straps. The static drop was computed with the
  straps held at the supply along their whole length, not with the chip's
  own connections.
* Liberty views of the shift mode. The views describe the functional mode
  only, and the scan ports are timed at the chip from the shift SDC.
* The sign-off's equivalence of the routed netlist proves 53,637 of 54,959
  compare points and checks the other 1,322 (lane distance registers) by
  20,000 random cycles. The project's own layout equivalence proves the
  routed netlist equal to the RTL with scan held off.
* Five mutants of the RTL survive the testbench. Each changes no value at
  the pins in functional mode, as the verification plan states.

9.5 Rebuilding the views
------------------------

Every view is rebuilt from the committed files by the make targets in the
table below. The layout runs at the thread count pinned in the flow's
settings, so a rebuild repeats the committed layout exactly.

.. table:: Make targets

   ======================  ==========================================================
   Target                  Result
   ======================  ==========================================================
   ``make synth``          synthesized netlist
   ``make layout``         layout stages to the merged GDS, with the floorplan check
   ``make handoff``        every hand-off view in ``build/handoff``, each read back
   ``make views``          small views copied to ``views/``, manifest rewritten
   ``make check-views``    rebuilt views against ``views/`` and the manifest
   ``make signoff``        all of the above and the whole sign-off, with the
                           project's own checks
   ======================  ==========================================================

The rebuild of run ``rel1`` gave every view equal to the committed ones:
the six small views byte for byte and the eight large ones by size and
SHA-256.

9.6 Known weaknesses
--------------------

The weaknesses that stay open at the release are listed in the integration
notes (section 13) and in the design review (section 5).
