.. ===========================================================================
.. ln_full_event_schedule.rst : schedule model and review of a full-event change
.. ===========================================================================

=============================================
Full-event schedule: model and review
=============================================

Release 2.3 still loses neutral candidates in some full events, and the
change of the design review's section 10 did not keep every full event
(N21). This record covers a further change, planned and tried on a
schedule model before any RTL, and the review of it (design review,
section 11). Nothing of it is built. The design in this tree is release
2.3.

1 Cause
=======

Three limits of release 2.3 remain after the earlier trials. The loader
takes clusters by bin pair, up to 6 cycles a pair and one pair ahead of
issue, so a sweep whose first bins hold many clusters and few tracks sends
few candidates before the frame opens. The neutral pass reads every
cluster word again from the cluster store and waits while the loader reads
that SRAM (run fb5). A grant of a cluster with a secondary sum reads both
banks in one cycle, so one bank's secondary reads hold the other bank's
grants (event 13 of the capacity bench, 42 lost).

2 Change and model
==================

The change (items F1 to F8 of the design review, section 11) cuts the
lane's four delay stages, loads even and odd bins as two streams, lets
the window shift ahead of a loading bin, and replaces the neutral pass and
its queue by a neutral store. Each departing bin is copied into a store
slot with its energies, each bank reads the partial sums of a closed bin's
entries when its read port is free, and the formatter takes finished
entries from the store.

``model/pfl_schedule.py`` is a cycle model of that schedule. It keeps bin
counts and link targets, not item values: the two loader streams, the
window's shift rule, issue, the lanes as fixed latencies, the link queues
with their secondary sums, forwarding and read ports, the store with
closure and partial reads, and the formatter's frame, for events 128
cycles apart. Its constants are those of the plan as reviewed, and each
can be changed on the command line. Two modes are given.

.. code-block:: text

   python3 model/pfl_schedule.py probe [NAME=VALUE ...]
   python3 model/pfl_schedule.py search --seed S --starts 16 --steps 1500 [NAME=VALUE ...]

The probe runs eight fixed shapes of full event with five kinds of link
(three events at the full rate each), eight events or sequences found by
search or by the review, and 200 random full events and 200 slow sweeps in groups of
three. The search anneals three full events at a time from random counts
and slow sweeps for the most candidates lost. A kind of link gives each
track a target in its window: none, any, the least used, or the least used
of one bank's clusters, so that both lanes of an issue cycle reach two
different clusters of that bank.

The model leaves out item values and the link test itself, the exact
accumulator addresses and touched flags, the cycle offsets between the
schedule and the registers, resets, the configuration and the memory
test. An entry closes once every track of its bin and of both
neighbours has left the lane and no link to its own cluster is queued or
being applied. That is the closure for each cluster that the review asks
for (G1), not the closure for each bin of the plan's text.

3 Runs
======

The runs are listed in the table below. Settings are given as the model's
constants that differ from the plan as reviewed (first cluster read 71,
7 store slots, charged queue 40, partial read to a finished entry 4
cycles, a finished entry able to leave at once).

.. table:: Schedule model runs

   =====  ====================================================  ===========================================================
   Run    Settings                                              Result
   =====  ====================================================  ===========================================================
   sc1    plan as reviewed, 4 searches (seeds 21 to 24)         no loss found in any search
   sc2    plan as reviewed, probe                               1 lost in search event A alone, 3 in review case G17, and
                                                                0, 8, 18 and 28 in review case G2 repeated at the full
                                                                rate (sweeps end at cycles 206 to 221); every other row 0
   sc3    first read 69, 8 slots, charged queue 48, probe       3 lost in review case G17; every other row 0, review case
                                                                G2 included (its sweeps end at cycles 201 and 202)
   sc4    10 searches: sc3 (seeds 40 and 41), sc3 with the      no loss found in any search
          partial read at 5, the load 1 cycle later, the lane
          1 cycle longer, closure 1 cycle later, or the hold
          released once the older event's sums are read, sc3
          with the first read at 67, and the first read at 71
          with 9 slots or a charged queue of 56
   sc5    sc3 with the stages of G8, G9, G11 and G12 (partial   most lost found: 18 with 7 slots and a charged queue of 40,
          read 7, an entry without a sum 2, leaving 2 after     13 with 8 and 48, 1 with 12 and 64, 1 with 16 and 96
          finishing, freed slots and charged entries seen 2
          late), 4 searches with the sizes given
   sc6    sc5's settings, probe with 8 slots and a charged      1 lost an event in the shape with clusters first and one
          queue of 48, and with 16 and 96                       track in every third bin, 1 in search events B and 3 in
                                                                review case G17 at both sizes, and 0, 14, 28 and 42 in
                                                                review case G2 with 8 slots
   =====  ====================================================  ===========================================================

Runs sc1, sc4 and sc5 were made on commit 7e537eb, and runs sc2, sc3 and
sc6 on 43e0b4f, whose probe adds the review's cases G4, G17 and G18 and
names the cases by the design review's ids. The searches are the same at
both. The lines below are rows of the probes as
the model printed them.

.. code-block:: text

   sc2    1  search event A, alone            lost [1], sweep end 187, charged queue peak 40
   sc2   54  review case G2, four             lost [0, 8, 18, 28], sweep ends [206, 211, 216, 221]
   sc3    3  review case G17, alone           lost [3], sweep end 175
   sc6    3  clusters first, one track in every third bin, links none   lost [1, 1, 1], first issue 82
   sc6    3  same shape with 16 slots and a charged queue of 96         lost [1, 1, 1], peak slots 9

With 16 slots and a charged queue of 96 (run sc6) neither fills in that
event, so the loss is set by latency alone. In that event the first bins hold 12 clusters each and
one track in every third bin, so few charged candidates reach the
formatter before the frame opens. The first neutrals follow the first
window's loads (12 cycles on one bin parity), the lane and the link, the
closure, the partial read and the pick, and once the stages that timing
needs are counted, they come one frame slot too late.

4 Review
========

Four reviews read the plan (design review, section 11). Three of them
wrote cycle models of their own from its text. They found full events
that lose 3 to 24 candidates through the closure of a whole bin, one
prefetch bin a stream and links on one bank's clusters, and sequences of
events whose last shifts wait for a store slot until a charged candidate
is left at a frame's end and every later event loses all. They also found
a touched bit or a loader pair lost in a shift cycle, and a partial read
in cycle 219 that takes a sum of 0. The budget review synthesized the new
logic: the store and the queues add about 0.57 mm2 of placed cells, which
would fill about 101% of the rows that the outline leaves for standard
cells with the padding rule, against 81.9% in release 2.3 (run pl59), and
several new paths need a register stage each at 155 MHz.

The schedule model, which closes each cluster on its own, keeps the
events of G1 and G18 and the sequence of G4 whole, and loses 3 in the
event of G17, whose single cluster in bin 2 holds the even stream's
prefetch bin through bin 0's issue (runs sc2 and sc3).

5 Result
========

The plan keeps every full event in the model only while its store and
charged queue are larger than the outline holds, and only without the
register stages that its paths need. With those stages, a full event of a
simple shape loses a candidate whatever the sizes (run sc6). The
requirement that every event of up to 128 tracks and 128 clusters keeps
every neutral therefore needs a decision on the specification: a larger
outline than the specification's die area, with room for the store and
for the registers that a shorter path to the first neutrals would need,
or a stated capacity as release 2.3 has. A further memory for the store
alone would not do, since the loss of run sc6 comes with a store that
never fills. No RTL, synthesis,
layout or sign-off of the change was run. Searches are finite, so the
runs without loss show no bound.

6 CI trials
===========

The test command passed on clean clones with an empty home folder and a
cleared environment in runs ci36 (0c1d733, 1,462 s) and ci37 (7895e29,
1,395 s). Each layout DEF equalled that of ``pl59`` (1066b5ad), and the
capacity bench was the one listed failure.
