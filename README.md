<!-- README.md : pfl_linker block, status and targets -->

# OUTJO-PFL linker (`pfl_linker`)

`pfl_linker` is the particle-flow linker of the OUTJO trigger correlator,
implemented as one flat block on IHP SG13G2. It takes one event every 128
cycles of a 155 MHz clock (up to 128 tracks and 128 calorimeter clusters),
links every track to its nearest compatible cluster in eta and phi with two
match lanes of 36 distance units each, sums the linked pT on each cluster in
two-port SRAM accumulators, and sends charged and neutral candidates in a
fixed frame that ends 224 cycles after the event's first input word. It
holds 14 SRAM macros and about 112,000 synthesized standard cells, has
an APB3 register interface on its own 50 MHz clock, and tests its SRAMs
at speed with a built-in March C- run started over APB.

![Placed block by unit, run pl40](doc/pictures/units.png)

The picture shows the placement of run `pl40` with each top-level unit in
its own colour: the cluster store in the north
band, the track store and one cluster bank in the south band, the two
accumulator SRAMs east of the middle, and the lanes between them. The
memory test's collars (green) sit in the band channels and the
accumulator island beside their SRAMs, and its controller `pfl_mbist`
(red) in the middle of the core; the channel of cluster bank 3 at the
south-east corner holds only its two wrappers' cells, and the write queue
of cluster bank 0 stands in a band below the north-west macro column. It is made by `make pictures` from the
final DEF, as are the global-route congestion, the clock trunks by layer
and the spare-cell groups below.

| Congestion | Clock trunks |
|---|---|
| ![congestion, run pl40](doc/pictures/congestion.png) | ![trunks, run pl40](doc/pictures/trunks.png) |
| **Spare cells** | **Detours of release 1.1** |
| ![spare groups, run pl40](doc/pictures/spares.png) | ![detours, run r12](doc/pictures/detours.png) |

**Status: release 2.1, SIGNOFF OPEN with every check passed and only the
cell-area goal open (run `r25`); the project's checks pass but one, the
slow Liberty view's timing of `cand_last`, listed in `signoff/pending`.**
Release 2.1 keeps every link of an event (a link that finds its bank's
queue full goes to the other bank for the cluster's secondary sum, so
`LINKS_DROPPED` reads 0) and runs the neutral pass bin by bin into the
frame slots that the charged candidates leave free, so a full event of 8
tracks and 8 clusters a bin keeps all 256 candidates, where release 2.0
lost 10 neutrals. It also keeps the placement padding of the
manufacturability rules through every stage that legalizes cells and
checks it on the final DEF (`make check-padding`: 0 of 35,675 cells
without their padding; release 2.0's layout had 20,274). Outline,
macros, clocks, modes, pins and the register map are those of release
2.0, which it replaces. The whole sign-off of `signoff/pfl_linker.toml`
with `--record` on the build of layout `pl40` (run `r25`) passed 29 checks
and left only the goal `cell_area_um2` open: 2,233,104 um2 against
2,100,000, 11,340 um2 below release 2.0. `--release` therefore was not
run. Setup slack is +0.102 ns, hold +0.043 ns, power 64.068 mW on the
workload and 89.050 mW during a memory test run (run `mp40`), with a static
drop of 0.170% and 0.175%. Random full events still lose neutrals where
fewer frame slots stay free than they hold clusters (verification plan,
section 6). The slow Liberty view times `cand_last` 5.4 ps later than the
netlist, against a bound of 5 ps, on the pessimistic side. Release 2.1 is
not signed off under the product's rules while the cell-area goal is open.

Release 2.0 is commit 3900379 (layout `pl31`, runs `r23` and `r24`,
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

and likewise 3900379 for 2.0, 33f24fc for 1.1 and 12774b1 for 1.0. The release notes give
what each release contains and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.102 ns (2.0: +0.069) | r25 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.043 ns, both modes (2.0: +0.045) | r25 |
| Scan shift | 25 MHz (40 ns) | setup +17.308 ns | r25 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | r25 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | r25 |
| Links | every link applied, exact sums | no link lost in any case of the bench or model; bench run `linkburst` (bursts past a full queue into both banks), `LINKS_DROPPED` 0 | r25, tb21 |
| Neutrals of a full event | a neutral for every cluster above its sum | 128 of 128 in every uniform full event (bench run `fullevent`; 2.0: 118); random full events lose 9.9 on average unlinked and 30.1 linked (2.0: 32.8 and 35.2) | r25, cap1 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 112,031 synthesized cells (2.0: 111,097), `LANES` = 2; 135,853 placed | sy21, r25 |
| Power (goal) | at most 84.0 mW on the workload | 64.068 mW (2.0: 66.374) | r25 |
| Power of a memory test run | measured with the run's own activity | 89.050 mW | mp40 |
| Memory test | March C-, 14 SRAMs, fail bit per macro, inverted check | fault-free and inverted runs in the bench on RTL and both netlists; fault bench 17 of 17 cases, 13 of 13 failing without their fault, on the RTL and on the routed netlist | r25, tb21, lfb2 |
| Mode rules | run and event starts exclusive, the event winning | bench run `modes`, 12 of 12 runs | r25 |
| Cell area (goal) | at most 2,100,000 um2 of standard cells | **2,233,104 um2, open**, 22,497 of it spare cells (2.0: 2,244,444) | r25 |
| Spare cells | about 1% of the cell area | 1,701 cells in 85 groups, 22,497 um2 | pl40 |
| Placement padding | one site each side of every cell with five or more signal pins | 0 of 35,675 cells without it on the final DEF (2.0: 20,274 of 36,267) | pl40, pd1 |
| Global route | within about 1.0 ns of the final slack | **-1.983 ns after the route stage's repairs against +0.102 ns, not met** (2.0: -0.585 against +0.069) | pl40 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | r25 |
| Outline | 3:2, fixed at the freeze | 2,775.84 x 1,852.20 um (1.499), 5,141,411 um2 | r25 |
| Pin positions | equal to release 1.3 | 498 pins, 601 shapes equal (`make check-pins`) | pl40 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | r25 |
| Static IR drop | 3% per rail | 0.170% on the workload, 0.175% during a memory test run | r25, mp40 |
| DRC, LVS | no marker, every pin on its net | 0 markers, LVS 12 of 12; extra rules not run on 2.1 (2.0: 12,294 markers inside the kit's SRAMs, none in the block's wiring, xd5) | r25 |
| Reserved Metal5 tracks | no wire | none on the 69 groups | pl40 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um off rule, 1,191 trunk nets | pl40 |
| Scan | full scan, eight chains, known after reset | eight chains shift correctly in the layout netlist; `scan_out` known after reset in the routed netlist | pl40 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 16 of 16 bench items, 99.81% and 97.75%, 28 of 30 and 17 of 20 mutants | r25 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent | r25 |
| Hand-off views | rebuilt equal to the committed ones; Liberty within 5 ps of the netlist | LEF, 3 Liberty and 2 SDC equal (6 of 6); **slow Liberty: `cand_last` 5.4 ps off, listed**, the other 119 port timings within 1.1 ps | r25, pl40 |
| Sign-off | SIGNOFF PASS and the project checks | SIGNOFF OPEN, 29 checks passed, goal `cell_area_um2` open; project checks pass but `timing_arcs_slow` | r25, pl40 |
| Release | `--release` on a clean checkout | not run for 2.1 (a goal is open); 1.3 SIGNOFF PASS (rel14) | -- |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run
`pl40` by class, as listed below, beside those of release 2.0 (run
`pl31`).

| Class | Cells | Area (um2) | Added by the layout | 2.0 cells | 2.0 area (um2) |
|---|---|---|---|---|---|
| logic | 87,739 | 837,594 | 912 | 88,057 | 841,767 |
| scan flip-flops | 17,487 | 1,111,658 | 0 | 17,502 | 1,112,610 |
| clock gates | 165 | 5,089 | 0 | 166 | 5,120 |
| tie cells | 3,484 | 25,286 | 3,484 | 3,495 | 25,365 |
| port buffers | 471 | 5,117 | 471 | 482 | 5,382 |
| repair buffers | 14,763 | 109,510 | 14,763 | 14,363 | 108,866 |
| hold buffers | 3,707 | 42,208 | 3,707 | 3,615 | 40,439 |
| clock tree | 3,806 | 60,095 | 3,806 | 3,515 | 68,356 |
| scan-enable buffers | 2,517 | 13,956 | 2,517 | 2,520 | 13,967 |
| antenna, lockup | 13 | 94 | 13 | 9 | 73 |
| total without spares | 134,152 | 2,210,607 | 29,673 | 133,724 | 2,221,945 |
| spare cells | 1,701 | 22,497 | 1,701 | 1,701 | 22,499 |
| total | 135,853 | 2,233,104 | 31,374 | 135,425 | 2,244,444 |

The change of the link and neutral logic costs 15 registers fewer and
8,932 um2 more logic at synthesis. The placed area falls by 11,340 um2,
most of it in the clock tree (-8,261 um2).

## RTL freeze

Release 1.0 froze the RTL at commit 7e5b866, and releases 1.1 and 1.2
changed it only to clock-gate register groups. Release 2.0 lifts the
freeze for the memory test and the counter of ECO 1 alone, and declares
a new freeze at commit 26a5ae7, the commit of its first whole clean
sign-off (runs `r21` and `r22`); the RTL is unchanged in the release
sign-off of run `r24`. Release 2.1 changes the RTL of the link queues, the
accumulator banks, the neutral pass and the sweep's closing pulses, for
the failing bench runs `fullevent` and `linkburst` and the design review's
section 8, and freezes it again at commit 9ace55b. A later change of the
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
- `doc/release_notes.rst`: releases 1.0 to 2.1, their targets and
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
block, equivalence of the synthesized and the routed netlists with the
RTL, and the project's own checks: floorplan, placement padding on the
final DEF, four-state reset simulation
of the RTL and of the routed netlist, scan shift through every chain, the
two rule reports and the pin comparison with release 1.3, and the fault
bench again on the routed netlist. A project check
may fail only while `signoff/pending` lists its key. On a clean clone with
an empty home folder it passed in 1,727 s (run `ci27` on 91d7d1f; release
2.0 took 1,571 s in run `ci25`).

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
figure). At present it holds two rows: the cell-area goal (finding B3 of
the design review), and the slow Liberty view's timing of `cand_last`,
5.4 ps later than the routed netlist against a bound of 5 ps (key
`timing_arcs_slow`; the view is the pessimistic side). No testbench run
fails. A full event keeps every neutral only when the charged candidates
leave it every frame slot from its first closed bin on; random full
events lose neutrals, most where link updates hold the accumulator
ports (verification plan, section 6, and run record *Release 2.1*). The
global route of release 2.1 reads -1.983 ns, 2.09 ns below its final
slack, beyond the project's aim of about 1.0 ns. The extra rules of the
kit's DRC deck are left out of the sign-off runs, as at a release of this
size; `make drc-extra` runs them on the final GDS outside CI. On release
2.0 (run xd5, 9,651 s) it found the 12,294 markers of releases 1.1 to 1.3
(runs xd2 to xd4), all inside the kit's SRAM macros, and none in the
block's own wiring; it was not run on release 2.1. The known weaknesses
are listed in the integration notes (section 13) and in the review tables
(sections 5, 7 and 8).
