<!-- README.md : pfl_linker block, status and targets -->

# OUTJO-PFL linker (`pfl_linker`)

`pfl_linker` is the particle-flow linker of the OUTJO trigger correlator,
implemented as one flat block on IHP SG13G2. It takes one event every 128
cycles of a 155 MHz clock (up to 128 tracks and 128 calorimeter clusters),
links every track to its nearest compatible cluster in eta and phi with two
match lanes of 36 distance units each, sums the linked pT on each cluster in
two-port SRAM accumulators, and sends charged and neutral candidates in a
fixed frame that ends 224 cycles after the event's first input word. Every
event within those limits keeps every candidate. It holds 14 SRAM macros
and about 135,000 synthesized standard cells, has an APB3 register
interface on its own 50 MHz clock, and tests its SRAMs at speed with a
built-in March C- run started over APB.

![Placed block by unit, run pl64](doc/pictures/units.png)

The picture shows the placement of run `pl64` with each top-level unit in
its own colour: the cluster store in the north band, the track store and
cluster bank 3 in the south band, and the two accumulator SRAMs east of
the middle. The window array (orange) lies in bands across the west half
and the middle, interleaved with the two match lanes (yellow and purple)
that read it. The formatter with its candidate queues (crimson) stands at
the north-east corner by the east pins, the neutral pass (teal) north of
the accumulator SRAMs, and the logic of the two accumulator banks (tan and
pink) in the south-east. The cluster binner (light blue) and the
registers (olive) lie north of the middle, the track binner (cyan) beside
the track store in the south band's gap, and the memory test controller
`pfl_mbist` (red) in the middle of the core, with its collars (green) in
the band channels. It is made by `make pictures` from the final DEF, as
are the global-route congestion, the clock trunks by layer and the
spare-cell groups below.

| Congestion | Clock trunks |
|---|---|
| ![congestion, run pl64](doc/pictures/congestion.png) | ![trunks, run pl64](doc/pictures/trunks.png) |
| **Spare cells** | **Detours of release 1.1** |
| ![spare groups, run pl64](doc/pictures/spares.png) | ![detours, run r12](doc/pictures/detours.png) |

**Status: release 3.0, SIGNOFF FAIL in run `r33` on one check that the machine
could not run (the RTL read of `rtl` was killed for memory), with 28 checks
passed and only the cell-area goal open; every project check passes.**
Release 3.0 mends the loss of neutral candidates in full events. Release
2.3 swept the bins in eta order with both lanes on one bin, so lanes
idled on odd and empty bins and on the cluster loader, and its neutral
pass had to grant clusters while links still arrived: it lost 42 of 128
neutrals in every uniform event whose lanes link to two clusters of bank
0 in each issue cycle, and 1 to 5 in about one random full event of
eight. Release 3.0 links the tracks in order of arrival, two in every
issue cycle from cycle 70, each lane with its own window of three bins
picked from a register array of the event's clusters and its own
accumulator bank, and then decides every neutral from final sums in one
pass of fixed timing, two clusters a cycle (interface specification,
section 6; design review, section 12). The capacity bench now finds
1,920 of 1,920 promised neutrals in its 15 full events, where release
2.3 finds 1,834 with 1,627 output mismatches (run `cap14`). The frame,
the latency, the interval, the ports, the register map and the memories
are those of release 2.3; `LINKS_DROPPED` and `BANK_CONFLICTS` never
count. The requirements describe a sweep in eta order and tracks stored
by bin, which release 3.0 replaces (design review, section 12, H5).

The netlist needs more room than the outline of release 2.3, which it
would fill to 68.9%, so the outline is derived again at 58% of the frozen
3.0 netlist, 3,023.04 x 2,018.52 um, within the specification's limit of
7,000,000 um2. A hold stage now follows the trunk stage, whose routes had
left 24 lane paths 0.060 ns short of hold (run `sl60`), and the spare-cell
grid was sized for the new die. The whole sign-off of the first complete
layout (runs `pl63` and `r30`) missed setup by 0.064 ns on one read of the
neutral pass, which now registers both banks' partials before their add
within the same schedule, and listed the track items' unused bits 55:52.
On that layout (run `pl64`) the trunk report passes, where six trials of
the trunk stage had not closed it on the earlier placements (runs `tr1` to
`tr6`), and the hold stage routes one net again whose legal route the
sign-off's extraction split (runs `ci39` and `pl65`). The whole sign-off
with `--record` (run `r33`) passed 28 checks, left the goal
`cell_area_um2` open, and ended in an error of the `rtl` check, whose
synthesis of the RTL (about 16 GB) the machine killed for memory beside
the run's other groups, as in runs `r31` and `r32`; on release 2.3 the
same check passed within the whole run (r29). Run alone, the check
passes (run `r33r`, 7 of 7 items), and the project's own equivalence
steps stand in beside it; `signoff/pending` lists the whole run's error
as a fault of the command's memory use (`tool:`).
Release 3.0 is not signed off under the product's rules while the
cell-area goal is open. The layout of release 2.3 (run `pl59`) is the
last one on the 2.3 outline, at commit 35c2a69.

Release 2.3 is commit 35c2a69 (layout `pl59`, run `r29`, SIGNOFF OPEN on
the cell-area goal alone). Release 2.2 is commit 3103b7b (layout `pl57`, run `r27`, SIGNOFF OPEN on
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

and likewise 35c2a69 for 2.3, 3103b7b for 2.2, 28b3205 for 2.1, 3900379 for 2.0, 33f24fc for 1.1 and 12774b1 for 1.0. The release notes give
what each release contains and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.133 ns (2.3: +0.045) | r33 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.070 ns, both modes (2.3: +0.050) | r33 |
| Scan shift | 25 MHz (40 ns) | setup +17.084 ns | r33 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | r33 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | r33 |
| Links | every link applied, exact sums | each lane adds into its own bank, no link is queued or lost; exact sums in every case of the bench and model | r33 |
| Neutrals | a neutral for every cluster above its sum, in every event of up to 128 tracks and 128 clusters | every promised neutral with its pt: capacity bench 1,920 of 1,920 in 15 full events (2.3: 1,834, 86 missing); frame arithmetic of the interface specification, section 6.7 | cap14, r33 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 135,441 synthesized cells (2.3: 123,107), `LANES` = 2; 162,064 placed | sy31, pl65 |
| Power (goal) | at most 84.0 mW on the workload | 75.734 mW (2.3: 66.423) | r33 |
| Power of a memory test run | measured with the run's own activity | not measured on release 3.0 (2.3: 93.858) | -- |
| Memory test | March C-, 14 SRAMs, fail bit per macro, inverted check | fault-free and inverted runs in the bench on RTL and both netlists; fault bench 17 of 17 cases, 13 of 13 failing without their fault, on the RTL and on the routed netlist; port-B reads of the accumulators compared | r33, lfb5 |
| Mode rules | run and event starts exclusive, the event winning | bench run `modes` | r33 |
| Cell area (goal) | at most 2,100,000 um2 of standard cells | **2,758,412 um2, open**, 24,386 of it spare cells (2.3: 2,453,784) | pl65 |
| Spare cells | about 1% of the cell area | 1,853 cells in 93 groups, 24,386 um2, 0.94% of the other cells | pl65 |
| Placement padding | one site each side of every cell with five or more signal pins | 0 of 49,633 cells without it on the final DEF | pl65 |
| Global route | within about 1.0 ns of the final slack | +0.182 ns after the route stage's repairs (+0.091 before them) | pl65 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | r33 |
| Outline | 3:2 at 58% starting utilization of the frozen netlist, at most 7,000,000 um2 | 3,023.04 x 2,018.52 um (1.498), 6,102,067 um2, 58.0% | sy30, pl65 |
| Pin sides | west inputs, east outputs, APB and scan north | 262 west, 131 east, 103 north; positions differ from 2.3 with the outline | pl65 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | r33 |
| Static IR drop | 3% per rail | 0.100% (VSS) and 0.075% (VDD) on the workload; not measured during a memory test run on 3.0 | r33 |
| DRC, LVS | no marker, every pin on its net | 0 markers, LVS 12 of 12; extra rules not run on 2.1 to 3.0 | r33 |
| Reserved Metal5 tracks | no wire | none on the 76 groups | pl65 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um off rule, 1,644 trunk nets (pl63: 42.62 um, 5 groups) | pl65, tr1 to tr6 |
| Clock-pin slew | at most 150 ps at the typical corner (the sign-off's) | every register clock pin within it (clocks check 16 of 16) | r33 |
| Scan | full scan, eight chains, known after reset | eight chains of 2,811 flops shift correctly in the layout netlist; `scan_out` known after reset in the routed netlist | pl65 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 16 of 16 bench items, 99.38% and 97.60%, 28 of 30 and 18 of 20 mutants | r33 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent in the sign-off; the project's own step proves the synthesized netlist equal to the RTL and the routed one equal to the synthesized one | r33, eq6, eq7 |
| Hand-off views | rebuilt equal to the committed ones; Liberty within 5 ps of the netlist | LEF, 3 Liberty and 2 SDC equal (6 of 6); port timings of the slow, typ and fast views within 1.9, 1.1 and 0.7 ps | r33, pl65 |
| Sign-off | SIGNOFF PASS and the project checks | SIGNOFF FAIL: 28 checks passed, goal `cell_area_um2` open, `rtl` killed for memory and listed (`tool:`), passing alone (r33r); every project check passes | r33, r33r, pl65 |
| Release | `--release` on a clean checkout | not run for 3.0 (a goal is open); 1.3 SIGNOFF PASS (rel14) | -- |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run
`pl65` by class, as listed below, beside those of release 2.3 (run
`pl59`).

| Class | Cells | Area (um2) | Added by the layout | 2.3 cells | 2.3 area (um2) |
|---|---|---|---|---|---|
| logic | 103,383 | 986,925 | 873 | 95,776 | 922,394 |
| scan flip-flops | 22,369 | 1,422,709 | 0 | 18,949 | 1,205,134 |
| clock gates | 400 | 12,338 | 0 | 201 | 6,200 |
| tie cells | 4,464 | 32,398 | 4,464 | 3,779 | 27,427 |
| port buffers | 479 | 4,336 | 479 | 493 | 5,120 |
| repair buffers | 17,560 | 132,928 | 17,560 | 18,114 | 142,445 |
| hold buffers | 3,386 | 41,087 | 3,386 | 3,070 | 37,364 |
| clock tree | 4,948 | 83,506 | 4,948 | 3,492 | 70,089 |
| scan-enable buffers | 3,214 | 17,732 | 3,214 | 2,725 | 15,072 |
| antenna, lockup | 8 | 67 | 8 | 3 | 40 |
| total without spares | 160,211 | 2,734,027 | 34,932 | 146,602 | 2,431,283 |
| spare cells | 1,853 | 24,386 | 1,853 | 1,701 | 22,500 |
| total | 162,064 | 2,758,412 | 36,785 | 148,303 | 2,453,784 |

Release 3.0 adds 3,420 flip-flops and 64,531 um2 of logic to release 2.3's
placed netlist: the window array of 4,224 flip-flops behind 192 clock
gates, with both lanes' picks, and a charged queue of 24 entries, less the
window, loader, link queues, secondary flags and grant logic of 2.3.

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
and `resets`, and freezes it again at commit 80676f2. Release 3.0 changes the RTL of the
binners, stores, window, issue unit, lanes, accumulator banks, neutral
pass and formatter, for the failing capacity bench and the design review's
section 12, and freezes it at commit 3cda1a4, whose netlist sets the
outline of 3,023.04 x 2,018.52 um (6,102,067 um2) at 58% starting
utilization. A setup miss of the whole sign-off (run `r30`) moved one
register stage of the neutral pass at commit 1d16149, within the same
schedule, and that netlist keeps the outline. A later change of the RTL needs a reason from a report, a
review or a failing test.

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
- `doc/release_notes.rst`: releases 1.0 to 3.0, their targets and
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
two rule reports and the capacity bench of the promised neutrals, and the
fault bench again on the routed netlist. A project check may fail only
while `signoff/pending` lists its key. On a clean clone with an empty
home folder it passed in 2,465 s (run `ci40` on 489664b, layout DEF equal to
`pl65`; release 2.3 took 1,459 s in run `ci38`).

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
| `check-pins` | the hand-off LEF's pins against `views/release-1.3/pfl_linker.lef`; it applies to releases 1.3 to 2.3 and runs in CI at their commits (2.3: 35c2a69), while the 3.0 outline moves every pin |
| `mbist-power` | the sign-off's power and drop groups on the memory test run |

The reference cases are generated by `python3 tests/gen_cases.py`
(`--check` compares them with the committed files).

## Open items

Open items are listed in `signoff/pending` (one row each, with its
figure). At present it holds two rows. The first is the cell-area goal
(findings B3 and N11 of the design review, and T1 of section 12 for the
window array of release 3.0). The second is the sign-off's `rtl` check (key `pfl_linker:rtl`, a
`tool:` row): in a whole run the machine kills its synthesis of the RTL
for memory, while alone it passes (run `r33r`), and the project's own
equivalence steps stand in beside it. No sign-off
testbench run fails. The extra rules of the kit's DRC deck are left out
of the sign-off runs, as at a release of this size; `make drc-extra` runs
them on the final GDS outside CI. On release 2.0 (run xd5, 9,651 s) it
found the 12,294 markers of releases 1.1 to 1.3 (runs xd2 to xd4), all
inside the kit's SRAM macros, and none in the block's own wiring; it was
not run on releases 2.1 to 3.0. The known weaknesses are listed in the
integration notes (section 13) and in the review tables (sections 5, 7,
8, 9 and 12).
