.. ===========================================================================
.. ln_full_event_plan.rst : model trial of the full-event change
.. ===========================================================================

=============================================
Full-event change: trial on the model
=============================================

Release 2.2 still loses neutral candidates in some full events (the
capacity bench finds 1,662 of 1,664, run cap7 gives the losses by kind of
event). This record covers the trial of the change that the design review
reads in its section 10, made on the reference model before any RTL. The
RTL, layout and sign-off of the change have not been made, so the release
in this tree is still 2.2.

1 Cause
=======

Two causes remain. The first is the frame's start. Charged candidates
reach the formatter at issue + C (C = 13) and the neutrals of bin ``b``
at ``R_b + B`` with ``R_b = issue_end(b+1) + A + 2`` (A = 14). When the
first bins issue few tracks, fewer candidates than frame slots can have
arrived by some slot, whatever the neutral pass does. Run cap7 found up
to 28 such candidates in a full event.

The second is the neutral pass itself. Each bank holds the clusters of
one slot parity, so bins with 9 and 7 clusters in turn give bank 0 more
work, and a bank whose clusters take most links spends its read port on
updates. Bank 1 also waited for bank 0's secondary reads when its own
clusters had no sum to read.

2 Change
========

The change is listed in the design review, section 10 (items C1 to C8).
In short, the match lane loses four result stages that only delayed its
output, the clusters of bins 0 and 1 are kept as they are binned so that
issue starts in cycle 74, a cluster's home bank follows its position
among the event's clusters, a grant of a cluster without a sum reads no
port, the link queues are kept within 2 entries of each other, and a port
conflict between the banks goes to the bank with more clusters left.

Moving the sweep alone was also tried on the frame bound. The four lane
stages alone leave 20 candidates in the worst full event found by search.
Starting the whole sweep 7 or 8 cycles earlier leaves none, but its first
loads and track reads would then come before the last store writes
(cycles 70 and 74) and need forwarding from the write queues. Keeping
bins 0 and 1 at binning with issue from cycle 74 leaves none and reads
each SRAM only after its last write.

3 Model figures (runs cap8 to cap10)
====================================

The capacity probe of ``tests/gen_cases.py --capacity`` was run on a copy
of the model that carries the change. Two kinds of linked event were added
to the probe for the new home banks: links onto the clusters of home bank
0 and links onto even slots. The same kinds are used in the searches.

.. code-block:: text

   cap8: every group of the probe, 84 output lines, loses no neutral
         uniform (bin and random order), random full with and without links,
         clusters 9/7 and 11/5 in turn, bin 0 with one track, each with no links,
         any links, links on bank 0 and links on even slots, the worst event of
         each kind found by search, and events of 64 to 120 items
   most charged and neutral candidates held in the formatter in all cases: 26 and 24
   most candidates that no neutral pass places, sweep from cycle 74: 0

Run cap9 drove 5,600 further random full events through the same model:
400 and then 1,000 of each kind (no links, any links, links on bank 0,
links on even slots). None lost a neutral.

Run cap10 is cap8 with the new schedule but the release 2.2 neutral pass
(home bank ``slot[0]``, every grant reads its port, no queue balance, bank 1
waits on a port conflict). It still loses neutrals, so both halves of the
change are needed:

.. table:: Neutrals lost an event, worst of each group (runs cap7, cap10, cap8)

   ==================================================  ============  ===============  ===============
   Group                                               2.2 (cap7)    schedule only    whole change
   ==================================================  ============  ===============  ===============
   uniform, in bin order, links on bank 0              17            14               0
   random full, no links                               4             4                0
   clusters 9 and 7 in turn, links on even slots       --            13               0
   clusters 11 and 5 in turn, links on bank 0          --            8                0
   bin 0 holds one track, links on bank 0              --            21               0
   worst found by search, links on bank 0              --            33               0
   ==================================================  ============  ===============  ===============

A dash marks a group that cap7 did not have, since release 2.2 placed
links on even slots only.

4 Review, and not run
=====================

The design review, section 10, then found faults of the plan that runs
cap8 to cap10 could not show, since the probe runs one event at a time and the
model keeps its flags and sums on each cluster rather than by address:
the next event's links and closing pulses now meet the older event's
flags, words and neutral pass (N14, N15), a port-free grant can miss an
update still in flight (N16), the first track read meets the last track
write (N17) and two grants can meet on one cluster-store SRAM (N18). The
figures above are therefore those of the plan before its revision.

No RTL, bench, synthesis, layout or sign-off of the change has been run.
The plan adds about 2,000 flip-flops (capture bank, 16 charged queue
entries, a second set of flags), so the layout's density, which limited
release 2.2, is the main risk. The requirement that every full event
keeps its neutrals is not met by the design in this tree.

5 Revision and frame-bound search (runs cap11, fb1 to fb4)
==========================================================

The model was revised for N14 to N18 of the review (issue from cycle 75,
the next event's entries and neutral pass from its cycle 92, a grant reads
the macro only for a sum first written four or more cycles back, and the
two grants never read one cluster-store SRAM in a cycle), and the probe
now runs every event twice, 128 cycles apart, counting the losses of both.
Run cap11 is that probe: no group loses a neutral, the formatter queues
peak at 24 and 24, and none of 1,000 random full events has a frame bound
above 0. The probe's own search of the bound (hill climbing from random
counts) found 1 candidate at issue cycle 75.

Runs fb1 to fb4 searched the frame bound harder: 40 starts of 4,000 steps
of simulated annealing, moving up to three items at a time, from random
counts and from slow sweeps (clusters packed into the first bins, tracks
into the last). The bound is that of ``frame_bound`` in the case
generator, with the sweep of each variant below. The searches were made
with a scratch script that is not part of the tree.

.. table:: Largest frame bound found (runs fb1 to fb4)

   ====  ===================================================================  =========
   Run   Sweep                                                                Bound
   ====  ===================================================================  =========
   fb1   the plan, revised (capture of bins 0 and 1, issue from 75)           24
   fb2   fb1 with one more prefetch pair                                      18
   fb2   fb1 with capture of bins 0 to 3                                      24
   fb2   fb1 with even and odd bins loaded as separate streams                18
   fb2   fb1 with a loader at twice the SRAM rate                             10
   fb3   separate streams with one prefetch bin each, bins without tracks     8
         passed at once, bins with no track nearby closed at once, grants
         in any order, issue from 75
   fb3   the same, issue from 74                                              3
   fb3   the same, issue from 73                                              0
   fb4   fb3 at issue 73, each bin without tracks taking one issue cycle      5
   fb4   fb3 at issue 73, bins closed only as the sweep passes them           6
   fb4   fb3 at issue 73, no grant of the next event before its cycle 92      5
         (the hold of N14), or before its cycle 90                            0
   ====  ===================================================================  =========

Run cap13 is the capacity probe of release 2.2 itself with its search of
the bound made the same way (40 starts, half of them slow sweeps): it
finds 36 candidates at issue cycle 78, 28 when the sweep starts 4 cycles
earlier and 19 when it starts 8 cycles earlier, where run cap7 had found
28, 8 and none.

The worst event of fb1 has its 128 tracks in bins 9 to 15 and 12 clusters
in most of bins 5 to 15. Its sweep waits for the loader in bins that have
no tracks, so the first charged candidates and neutrals reach the
formatter after the frame opens. The sweep of fb3 is a further change of
the plan, not yet reviewed; its issue from cycle 73 needs the track reads
of cycles 73 and 74 to be served from the write queues, since the last
track write can land in cycle 74. Run fb4 shows that each of its parts is
needed, and that the hold of the next event's entries and grants to its
cycle 92, taken for N14 in cap11, leaves 5 candidates: the flags and words
of two events must then coexist, as the per-parity flags of N14 allow,
from about the next event's cycle 88.

A first cycle model of the fb3 sweep (run cap12, on a copy of the model)
keeps the frame bound of the fb1 event at 0, yet loses 7 neutrals in each
event of the pair there: the neutral pass reads each cluster's energy from
the cluster store, and its grants waited 32 cycles a bank for the loader,
which now reads all four SRAMs from cycle 72. The frame bound counts no
cluster-store port, so the next revision must bound the loader and the
neutral pass together.

Run fb5 adds that port to the bound of fb3: each neutral reads its
cluster's word on its own SRAM in a cycle that the loader leaves free.
The same search then finds 25 candidates at issue cycle 73 and at 71, in
a full event whose clusters lie in even bins, so that the loader and the
neutral pass share the two SRAMs of one bin parity. Without these reads
the bound is 0. A sweep that keeps every full event must therefore also
keep each cluster's energy from the loader's read until its grant, which
adds registers beyond those of the plan.

6 Energy buffer (run fb6)
=========================

Run fb5 left the question of how many cluster energies a sweep must hold
between the loader's read and the neutral's grant, so that the neutral
pass reads no cluster-store SRAM. Run fb6 answers it in a scratch model
that restates the idealized sweep of fb3 cycle by cycle and records the
load and grant cycle of every cluster. It reproduces the frame bound of
the idealized sweep's script on 7,200 of 7,200 events. A grant in this
model frees an entry, a held energy is granted no earlier than its load,
and bins 0 and 1 are captured at binning and not counted.

The scratch scripts of fb3 to fb5, as they now stand, do not give the
figures of the table in section 5. With their settings the bound is 15 at
issue cycles 73 to 75 (fb3: 8, 3 and 0) and 55 with the cluster-store port
counted (fb5: 25). The one setting found to reach 0 over 40 starts is a
sweep from issue cycle 73 with bins 0 and 1 captured, no prefetch limit
and the first load in cycle 68, and a further 40 starts find 4 even
there. The figures of fb3 to fb5 therefore rest on scripts that have
changed since, and fb6 uses that setting.

Without a limit the buffer holds almost the whole event, because the
loader reads four clusters a cycle and has read nearly every cluster by
cycle 100, before most bins close. With a limit of ``K`` entries, a
loader that loads whenever an entry is free lets one bin-parity stream
fill the buffer with bins that the sweep does not need yet, and some full
event deadlocks for every ``K`` from 16 to 64. A loader that keeps one
entry for each cluster of a lower bin still to be loaded avoids that. The
table below gives the figures.

.. table:: Energies held, and frame bound with a buffer of K entries (run fb6)

   ================================================  ==============================
   Measure                                           Result
   ================================================  ==============================
   peak held, no limit, searched events              128
   peak held, no limit, 2,000 random full events     122 at most, 112 median
   bound, K = 64, 72 or 80, ordered loader           0 (4 in a further 40 starts,
                                                     as without a limit)
   bound, K = 60, 56, 52 and 48, ordered loader      6, 50, 66 and 90
   bound, K = 32 and below, ordered loader           deadlock in some full event
   bound, K = 16 to 64, loader without order         deadlock in some full event
   ================================================  ==============================

The searches took 40 starts of 4,000 steps of simulated annealing each,
from random counts and slow sweeps. An entry holds the energy (16 bits),
and with the cluster's eta and phi 38 bits, so that the neutral pass reads
nothing from the cluster store. A buffer of 64 entries therefore takes
1,024 to 2,432 flip-flops on top of the plan's. The model leaves out the
home banks and their read ports, the link queues and secondary sums, the
formatter's queue sizes, the reads before the last cluster write (cycle
68 against 70, which need forwarding), and the next event, although with
``K = 64`` up to 21 entries are still held when its loader starts. It is
a bound for a design, not a cycle model of one.

7 CI trials
===========

The test command passed on clean clones with an empty home folder and a
cleared environment in runs ci31 (83a822a, 1,590 s), ci32 (341599c,
1,475 s) and ci33 (d8a6f67, 1,463 s). Each layout DEF equalled that of
``pl57`` (b481a1b6), and the capacity bench was the one listed failure.
