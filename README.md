<!-- README.md : pfl_linker block, status and targets -->

# OUTJO-PFL linker (`pfl_linker`)

`pfl_linker` is the particle-flow linker of the OUTJO trigger correlator,
implemented as one flat block on IHP SG13G2. It takes one event every 128
cycles of a 155 MHz clock (up to 128 tracks and 128 calorimeter clusters),
links every track to its nearest compatible cluster in eta and phi with two
match lanes of 36 distance units each, sums the linked pT on each cluster in
two-port SRAM accumulators, and sends charged and neutral candidates in a
fixed frame that ends 224 cycles after the event's first input word. It
holds 14 SRAM macros and about 123,000 synthesized standard cells, has
an APB3 register interface on its own 50 MHz clock, and tests its SRAMs
at speed with a built-in March C- run started over APB.

![Placed block by unit, run pl59](doc/pictures/units.png)

The picture shows the placement of run `pl59` with each top-level unit in
its own colour: the cluster store in the north band, the track store and
cluster bank 3 in the south band, and the two accumulator SRAMs east of
the middle. The two match lanes (yellow and purple) fill the east half
around the accumulator SRAMs, out to the east edge. The arbiter (green),
the logic of the two accumulator banks (tan and brown) and the neutral
pass (teal) stand at the west edge, the cluster binner (orange) and the
registers north of the middle of the west half, the track binner (light
blue) in its south-west corner, and the formatter with its candidate
queues (crimson) south of the middle. The memory test's collars (green)
sit in the band channels and beside the accumulator SRAMs, and its
controller `pfl_mbist` (red) in the middle of the core. The channels of
cluster bank 3 at the south-east corner and of cluster bank 0 at the
north-west corner hold only their two wrappers' cells, and the write
queue of cluster bank 0 stands in a band below the north-west macro
column. It is made by
`make pictures` from the final DEF, as are the global-route congestion,
the clock trunks by layer and the spare-cell groups below.

| Congestion | Clock trunks |
|---|---|
| ![congestion, run pl59](doc/pictures/congestion.png) | ![trunks, run pl59](doc/pictures/trunks.png) |
| **Spare cells** | **Detours of release 1.1** |
| ![spare groups, run pl59](doc/pictures/spares.png) | ![detours, run r12](doc/pictures/detours.png) |

**Status: release 2.3, SIGNOFF OPEN with every check passed and only the
cell-area goal open (run `r29`); the project's checks pass but two,
listed in `signoff/pending`: the capacity bench, which finds 1,748 of
1,792 promised neutrals, and the slow Liberty view, which times
`cand_valid[0]` 6.3 ps later than the routed netlist against a bound of
5 ps.**
Release 2.3 mends a fault of release 2.2's arbiter. A bank could grant a
neutral of a bin while links to that bin's clusters still waited in its
link queue, whenever those entries were stored below the queue's read
index, so that the neutral left early with a sum that missed them. The
test for queued entries now takes each entry's place 4 bits wide. The
bench runs `linkburst` and `resets` drive such entries at every queue
place and fail on release 2.2 with 72 and 19 output mismatches
(verification plan, section 4.7). The schedule, the frame and every
other part of the function are those of release 2.2. The layout is new
(run `pl59`): the small change of the netlist gave global placement
another start, and its ECO stage now also sizes up a clock-tree driver
whose register clock pin would break the sign-off's slew limit of 150 ps.
The whole sign-off with `--record` on that build (run `r29`) passed 29
checks and left only the goal `cell_area_um2` open, at 2,453,784 um2
against 2,100,000. `--release` therefore was not run. Release 2.3 is not
signed off under the product's rules while the cell-area goal is open.

The requirement that every event of up to 128 tracks and 128 clusters
keeps every neutral is not met. Release 2.2 mended most of the neutral
candidates that full events lost: a bank grants a neutral read beside a
link update that reads nothing from its macro, charged candidates reach
the formatter five cycles ahead of the frame, into a charged queue of 10
entries, and the banks grant neutrals ahead of their slots into a
neutral queue of 24. Random full events lose 0.20 neutrals an event
without links and 0.26 with links in the reference model (run `cap6`;
release 2.1: 9.9 and 30.1). Losses remain: 2 in one of the capacity
bench's random full events, 17 in a uniform event with every link on bank 0's
clusters, 42 in a uniform event whose two lanes link to two clusters of
bank 0 in every issue cycle (bank 1's grants wait behind bank 0's
secondary reads), and 3 to 4 where the bins alternate between many and
few clusters (interface specification, section 6.6; verification plan,
section 6). Most of the losses of random full events are set by the
sweep: in those events fewer candidates can have reached the formatter
than the frame has slots, whatever the neutral pass does (run `cap7`;
up to 36 candidates in a full event found by search in run `cap13`, and
still 19 with a sweep 8 cycles earlier; verification plan, section 6.3).
A change that kept every neutral of every probed event in the reference
model (runs `cap8` to `cap11`) was reviewed before its RTL (design
review, section 10), and a stronger search then found full events that
its sweep cannot keep whole (run `fb1`). A further change, with two
loader streams and a neutral store that holds each departing bin's
energies, was tried on a schedule model (`model/pfl_schedule.py`, runs
`sc1` to `sc6`) and reviewed (design review, section 11). It needs about
0.57 mm2 more of placed cells, which the specification's outline cannot
hold, and once its paths have the register stages that 155 MHz needs, a
simple full event still loses a candidate whatever the sizes of its store
and queue. Keeping every full event therefore waits on a decision on the
specification (a larger outline or a stated capacity), and neither
change is built. Outline, macros, clocks, modes, pins,
the frame, the latency and the register map are those of release 2.1.

Release 2.2 is commit 3103b7b (layout `pl57`, run `r27`, SIGNOFF OPEN on
the cell-area goal alone). Release 2.1 is commit 28b3205 (layout `pl40`, run `r25`, SIGNOFF OPEN on
the cell-area goal alone). Release 2.0 is commit 3900379 (layout `pl31`, runs `r23` and `r24`,
SIGNOFF OPEN on the cell-area goal alone). Release 1.3 is commit 784d33b (ECO 1 on the 1.2 layout, runs `r14` and
`rel14`, SIGNOFF PASS and `--release`), release 1.2 commit e5b4090 (run
`r13`, SIGNOFF OPEN on the cell-area goal alone), release 1.1 commit
33f24fc (run `r12`, SIGNOFF OPEN on the same goal) and release 1.0 commit
12774b1 (run `cl2`, SIGNOFF PASS and `--release`). Each stays buildable
from its own commit:

    git worktree add ../pfl-1.3 784d33b
    cd ../pfl-1.3 && make signoff

    git worktree add ../pfl-1.2 e5b4090
    cd ../pfl-1.2 && make signoff

and likewise 3103b7b for 2.2, 28b3205 for 2.1, 3900379 for 2.0, 33f24fc for 1.1 and 12774b1 for 1.0. The release notes give
what each release contains and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.045 ns (2.2: +0.131) | r29 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.050 ns, both modes (2.2: +0.047) | r29 |
| Scan shift | 25 MHz (40 ns) | setup +17.205 ns | r29 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | r29 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | r29 |
| Links | every link applied, exact sums | no link lost in any case of the bench or model; bench run `linkburst`, `LINKS_DROPPED` 0; a neutral waits for every queued link of its bin, at every link-queue place (bench runs `linkburst` and `resets`; 2.2 failed both) | r29, tq3 to tq6 |
| Neutrals | a neutral for every cluster above its sum, in every event of up to 128 tracks and 128 clusters | **not met**: every promised neutral in the uniform full events of bench run `fullevent`, linked or not (896 of 896); capacity bench 1,748 of 1,792, listed (2 in a random full event, 42 in a uniform event whose links fall on bank 0 two a cycle); random full events lose 0.20 an event without links and 0.26 with links in the model (2.1: 9.9 and 30.1) | r29, cap6 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 123,107 synthesized cells (2.2: 123,043), `LANES` = 2; 148,303 placed | sy31, r29 |
| Power (goal) | at most 84.0 mW on the workload | 66.423 mW (2.2: 65.692) | r29 |
| Power of a memory test run | measured with the run's own activity | 93.858 mW (2.2: 91.505) | mp59 |
| Memory test | March C-, 14 SRAMs, fail bit per macro, inverted check | fault-free and inverted runs in the bench on RTL and both netlists; fault bench 17 of 17 cases, 13 of 13 failing without their fault, on the RTL and on the routed netlist | r29, lfb4 |
| Mode rules | run and event starts exclusive, the event winning | bench run `modes`, 12 of 12 runs | r29 |
| Cell area (goal) | at most 2,100,000 um2 of standard cells | **2,453,784 um2, open**, 22,500 of it spare cells (2.2: 2,437,046) | r29 |
| Spare cells | about 1% of the cell area | 1,701 cells in 85 groups, 22,500 um2 | pl59 |
| Placement padding | one site each side of every cell with five or more signal pins | 0 of 40,885 cells without it on the final DEF | pl59 |
| Global route | within about 1.0 ns of the final slack | -0.513 ns after the route stage's repairs against +0.045 ns (2.2: -0.366 against +0.131) | pl59 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | r29 |
| Outline | 3:2, fixed at the freeze | 2,775.84 x 1,852.20 um (1.499), 5,141,411 um2 | r29 |
| Pin positions | equal to release 1.3 | 498 pins, 601 shapes equal (`make check-pins`) | pl59 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | r29 |
| Static IR drop | 3% per rail | 0.158% on the workload, 0.133% during a memory test run | r29, mp59 |
| DRC, LVS | no marker, every pin on its net | 0 markers, LVS 12 of 12; extra rules not run on 2.1 to 2.3 (2.0: 12,294 markers inside the kit's SRAMs, none in the block's wiring, xd5) | r29 |
| Reserved Metal5 tracks | no wire | none on the 69 groups | pl59 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um off rule, 935 trunk nets | pl59 |
| Clock-pin slew | at most 150 ps at the typical corner (the sign-off's) | every register clock pin within it; one tree driver sized up by the ECO stage (pl58: 154.6 ps on one pin) | r29, r28 |
| Scan | full scan, eight chains, known after reset | eight chains shift correctly in the layout netlist; `scan_out` known after reset in the routed netlist | pl59 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 16 of 16 bench items, 99.59% and 97.97%, 27 of 30 and 18 of 20 mutants | r29 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent in the sign-off (r29); the project's own step proves the synthesized netlist equal to the RTL and the routed one equal to the synthesized one | r29, eq4, eq5 |
| Hand-off views | rebuilt equal to the committed ones; Liberty within 5 ps of the netlist | LEF, 3 Liberty and 2 SDC equal (6 of 6); port timings of the slow view within 2.2 ps but `cand_valid[0]`, 6.3 ps (listed), and of the typ and fast views within 1.3 and 0.7 ps | r29, pl59 |
| Sign-off | SIGNOFF PASS and the project checks | SIGNOFF OPEN, 29 checks passed, goal `cell_area_um2` open; project checks pass but `neutral_capacity` and `timing_arcs_slow` | r29, pl59 |
| Release | `--release` on a clean checkout | not run for 2.3 (a goal is open); 1.3 SIGNOFF PASS (rel14) | -- |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run
`pl59` by class, as listed below, beside those of release 2.2 (run
`pl57`).

| Class | Cells | Area (um2) | Added by the layout | 2.2 cells | 2.2 area (um2) |
|---|---|---|---|---|---|
| logic | 95,776 | 922,394 | 1,880 | 95,398 | 918,856 |
| scan flip-flops | 18,949 | 1,205,134 | 0 | 18,949 | 1,204,620 |
| clock gates | 201 | 6,200 | 0 | 201 | 6,200 |
| tie cells | 3,779 | 27,427 | 3,779 | 3,777 | 27,412 |
| port buffers | 493 | 5,120 | 493 | 486 | 5,253 |
| repair buffers | 18,114 | 142,445 | 18,114 | 17,140 | 133,705 |
| hold buffers | 3,070 | 37,364 | 3,070 | 3,000 | 37,059 |
| clock tree | 3,492 | 70,089 | 3,492 | 3,611 | 66,347 |
| scan-enable buffers | 2,725 | 15,072 | 2,725 | 2,726 | 15,038 |
| antenna, lockup | 3 | 40 | 3 | 7 | 62 |
| total without spares | 146,602 | 2,431,283 | 33,556 | 145,295 | 2,414,551 |
| spare cells | 1,701 | 22,500 | 1,701 | 1,701 | 22,495 |
| total | 148,303 | 2,453,784 | 35,257 | 146,996 | 2,437,046 |

The RTL of release 2.3 adds 64 cells to release 2.2's synthesis. The
placed area rises by 16,738 um2, most of it in repair buffers (8,740 um2)
and the clock tree (3,742 um2) of a placement that global placement
started anew. Of the logic, 1,880 cells are not in the synthesized
netlist and were added by the layout's repairs.

## RTL freeze

Release 1.0 froze the RTL at commit 7e5b866, and releases 1.1 and 1.2
changed it only to clock-gate register groups. Release 2.0 lifts the
freeze for the memory test and the counter of ECO 1 alone, and declares
a new freeze at commit 26a5ae7, the commit of its first whole clean
sign-off (runs `r21` and `r22`); the RTL is unchanged in the release
sign-off of run `r24`. Release 2.1 changes the RTL of the link queues, the
accumulator banks, the neutral pass and the sweep's closing pulses, for
the failing bench runs `fullevent` and `linkburst` and the design review's
section 8, and freezes it again at commit 9ace55b. Release 2.2 changes
the RTL of the accumulator banks and their arbiter, the neutral pass, the
sweep's lane outputs and the formatter, for the linked full event and the
promised neutrals of the capacity bench and the design review's section
9, and freezes it again at commit f57935e. Release 2.3 changes one test
of the arbiter, for the failing wrap events of the bench runs `linkburst`
and `resets`, and freezes it again at commit 80676f2. A later change of the
RTL needs a reason from a report, a review or a failing test. The outline stays that of the 1.0
freeze, 2,775.84 x 1,852.20 um (5,141,411 um2), and release 2.0's
41,312 um2 more of synthesized cells raise the starting utilization by
0.8 points within it.

## Documents

- `doc/specification.rst`: the implementation specification, with the
  floorplan, clocking and sizes.
- `doc/interface.rst`: ports, formats, the cycle schedule, registers and
  resets, fully enough to verify from.
- `doc/units.rst`: unit boundaries and their timing.
- `doc/verification.rst`: the verification plan, the reference model and
  the capacity figures derived from it.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `doc/release_notes.rst`: releases 1.0 to 2.3, their targets and
  figures, what was not run and how to rebuild each view.
- `scripts/README.rst`: use of the two rule reports and the hand-off
  checks.
- `views/README.rst`: the committed hand-off views and how a rebuild is
  compared with them.
- `runs/`: the table of runs and a record of each run that decided
  something.

## Building and testing

The project needs the installed `signoff` command (the project's
sign-off), the team's synthesis, place-and-route, simulation and
equivalence tools described in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` may
be a link to a scratch folder; every result is rebuilt from committed
files, and a stage runs again only when the content of its inputs changes.
The layout repeats exactly at the thread count pinned in `flow/config.mk`
(8).

The test command, which CI runs, is:

    make ci

It runs the sign-off lock, design, testbench, coverage and mutant checks,
the memory fault bench and the register unit bench, synthesis, the layout
stages to GDS, the sign-off early check on the placed DEF, the sign-off
placement, routing, parasitics, timing and constraint groups on the routed
block, equivalence of the synthesized netlist with the RTL and of the
routed netlist with the synthesized one, and the
project's own checks: floorplan, placement padding on the
final DEF, four-state reset simulation
of the RTL and of the routed netlist, scan shift through every chain, the
two rule reports, the pin comparison with release 1.3 and the capacity
bench of the promised neutrals, and the fault bench again on the routed
netlist. A project check
may fail only while `signoff/pending` lists its key. On a clean clone with
an empty home folder it passed in 1,589 s (run `ci34` on 4124beb, layout
DEF equal to `pl59`; release 2.2 took 1,463 s in run `ci33`).

`make signoff` builds everything, runs the whole sign-off of
`signoff/pfl_linker.toml`, the fault bench with and without its faults on
the RTL and on the routed netlist, the register bench and the project checks, and then the power and drop of
a memory test run (`make mbist-power`). `make handoff` writes the
hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist and
constraints) into `build/handoff/` and reads each one back, and `make
views` copies the small ones to `views/`, which the sign-off compares with
a rebuild. A hand-off timing-arcs check may fail only while
`signoff/pending` lists `timing_arcs_CORNER`. `make check-bad-inputs` shows
that each hand-off check, both rule reports, the padding check and the pin
comparison fail on a bad input.

| Target | What it does |
|---|---|
| `fault-bench` | memory test runs with faulty SRAM models, 17 cases; each sets exactly its macro's fail bit |
| `fault-bench-nofault` | the faulted cases without their fault, each of which must fail |
| `regs-bench` | unit bench of `pfl_regs`: counters, saturation and the memory test start rules |
| `layout-fault-bench` | both fault bench targets on the routed netlist in place of the RTL |
| `layout-reset-sim` | four-state reset simulation of the routed netlist, `scan_out` compared |
| `check-pins` | the hand-off LEF's pins against `views/release-1.3/pfl_linker.lef` |
| `mbist-power` | the sign-off's power and drop groups on the memory test run |

The reference cases are generated by `python3 tests/gen_cases.py`
(`--check` compares them with the committed files).

## Open items

Open items are listed in `signoff/pending` (one row each, with its
figure). At present it holds three rows. The first is the cell-area goal
(findings B3 and N11 of the design review). The second is the capacity
bench of the promised neutrals (key `neutral_capacity`): 44 of the 1,792
neutrals that the requirements promise in its 14 full events are lost, 2
left in the formatter's neutral queue at the end of their frame and 42
of bank 1's clusters without a grant in the event whose links fall on
bank 0 two a cycle. Full events still lose neutrals where lanes are idle
for more than ten lane cycles before the first neutral, where one bank's
walk outlasts the other's, where link updates hold a bank's read port,
and where one bank's secondary reads hold the other's grants (interface
specification, section 6.6; verification plan, section 6). The first of
these is set by the sweep's timing and no neutral pass avoids it; the
others are the neutral pass's own. The third row is the hand-off check of
the slow Liberty view (key `timing_arcs_slow`), which times
`cand_valid[0]` 6.3 ps later than the routed netlist against its bound of
5 ps, on the pessimistic side. No sign-off testbench run fails. The
extra rules of the kit's DRC deck are left out of the sign-off runs, as
at a release of this size; `make drc-extra` runs them on the final GDS
outside CI. On release 2.0 (run xd5, 9,651 s) it found the 12,294
markers of releases 1.1 to 1.3 (runs xd2 to xd4), all inside the kit's
SRAM macros, and none in the block's own wiring; it was not run on
releases 2.1 to 2.3. The known weaknesses are listed in the integration
notes (section 13) and in the review tables (sections 5, 7, 8 and 9).
