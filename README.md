<!-- README.md : pfl_linker block, status and targets -->

# OUTJO-PFL linker (`pfl_linker`)

`pfl_linker` is the particle-flow linker of the OUTJO trigger correlator,
implemented as one flat block on IHP SG13G2. It takes one event every 128
cycles of a 155 MHz clock (up to 128 tracks and 128 calorimeter clusters),
links every track to its nearest compatible cluster in eta and phi with two
match lanes of 36 distance units each, sums the linked pT on each cluster in
two-port SRAM accumulators, and sends charged and neutral candidates in a
fixed frame that ends 224 cycles after the event's first input word. It
holds 14 SRAM macros and about 108,000 synthesized standard cells, and
has an APB3 register interface on its own 50 MHz clock.

![Placed block by unit, run r13](doc/pictures/units.png)

The picture shows the placement of run `r13` with each top-level unit in
its own colour: the cluster store in the north band, the track store and
one cluster bank in the south band, the two accumulator SRAMs east of the
middle, and the lanes between them. It is made by `make pictures` from the
final DEF, as are the global-route congestion, the clock trunks by layer
and the spare-cell groups below. The detour picture shows the twelve
longest global routes of release 1.1 (run r12), which the wider band gaps
of release 1.2 removed (`scripts/README.rst`, section 8).

| Congestion | Clock trunks |
|---|---|
| ![congestion, run r13](doc/pictures/congestion.png) | ![trunks, run r13](doc/pictures/trunks.png) |
| **Spare cells** | **Detours of release 1.1** |
| ![spare groups, run r13](doc/pictures/spares.png) | ![detours, run r12](doc/pictures/detours.png) |

**Status: release 1.3 (ECO 1), SIGNOFF PASS and `--release` passed
(runs `r14` and `rel14`).** Release 1.3 turns status counter slot 7
(0x11C) into `BANK_CONFLICTS` on the spare cells of the release 1.2
layout, in the metal and via layers alone: 123 of the 1,701 spares, 105
new nets and 364 connections (run `ec7`). It is signed off with the ECO
configuration `signoff/pfl_linker_eco1.toml`, whose frozen table starts
from the 1.2 database. Its whole sign-off with `--record` on a clean
rebuild with an empty home folder (run `r14`) ended in SIGNOFF PASS with
31 checks: setup +0.125 ns, hold +0.047 ns, no cell added, removed, moved
or resized, 374 nets rerouted, power 64.252 mW against at most 84.0, DRC
0 and LVS 12 of 12. `signoff run signoff/pfl_linker_eco1.toml --release`
after it (run `rel14`) ended in SIGNOFF PASS with 32 checks, the record's
19 figures within their bounds. Only Metal2 to Metal5 and Via1 to Via4
differ from the 1.2 masks (runs `ck1` and `r14`). The cell-area goal of
release 1.1 stays open on the base configuration `signoff/pfl_linker.toml`
(2,168,282 um2 against 2,100,000), since a change in the metal layers
cannot move it; the ECO configuration does not carry that goal. The
project's reset simulation of the ECO's routed netlist is open
(`eco1_reset_sim` in `signoff/pending`), as six chains end on SRAM read
captures without reset, as in the 1.2 netlist.

![New nets of ECO 1, run ec7](doc/pictures/eco1.png)

The picture shows the new nets of ECO 1 in blue over the placed cells and
the spare groups (`make eco1-picture`): the event wire from the arbiter
west along the row below the north band, and the counter and its read
path at the register unit, with the decode of address bits 4 and 2 at the
APB interface north of the macro row.

Release 1.2 is commit e5b4090 (layout of run `r13`, SIGNOFF OPEN on the
cell-area goal alone), release 1.1 commit 33f24fc (run `r12`, SIGNOFF
OPEN on the same goal) and release 1.0 commit 12774b1 (run `cl2`,
SIGNOFF PASS, and `--release` with SIGNOFF PASS on a clean rebuild, runs
`rel1` and `rel1r`). Each stays buildable from its own commit:

    git worktree add ../pfl-1.2 e5b4090
    cd ../pfl-1.2 && make signoff

    git worktree add ../pfl-1.1 33f24fc
    cd ../pfl-1.1 && make signoff

    git worktree add ../pfl-1.0 12774b1
    cd ../pfl-1.0 && make signoff

The release notes give what each release contains and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.125 ns (1.2: +0.125, 1.1: +0.130) | r14 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.047 ns, both modes (1.2: +0.048, 1.1: +0.080) | r14 |
| Scan shift | 25 MHz (40 ns) | setup +17.06 ns, hold +0.047 ns | r14 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | r13 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | r13 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 108,312 synthesized cells, `LANES` = 2; 130,563 placed | r13 |
| Power (goal of 1.1 and of ECO 1) | at most 84.0 mW on the workload | 64.252 mW (1.2: 64.250, 1.1: 62.832) | r14 |
| Frozen layout (goals of ECO 1) | cells added, removed, moved and resized 0 | 0, 0, 0 and 0, with 374 nets rerouted; frozen 7 of 7 items | r14 |
| Masks of ECO 1 | metal and via layers only | Metal2 to Metal5 and Via1 to Via4 differ, Metal1 and every base layer equal | ck1, r14 |
| Slot 7 (ECO 1) | `BANK_CONFLICTS`, two cycles after the link | patched bench 10 of 10 runs, bench 14 of 14 items, equivalence with the patched RTL 6 of 6 | tb2, r14 |
| Cell area (goal of 1.1) | at most 2,100,000 um2 of standard cells | **2,168,282 um2, open**, 22,495 of it spare cells (1.1: 2,161,045) | r13 |
| Spare cells | about 1% of the cell area, two status counters and small fixes | 1,701 cells in 85 groups, 22,495 um2 | r13 |
| Global route | within about 0.8 ns of the final slack | -0.444 ns after the route stage's repairs against +0.125 ns (1.1: -4.201 against +0.130) | r13 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | r13 |
| Outline | 3:2, fixed at the freeze | 2,775.84 x 1,852.20 um (1.499), 5,141,411 um2 | r13 |
| Pin edges | tracks and clusters west, candidates east, APB and scan north | 262 west, 131 east, 103 north (unchanged since 1.0) | r13 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | r13 |
| Static IR drop | 3% per rail | 0.153% (VSS), 0.097% (VDD) | r14 |
| DRC, LVS | no marker, every pin on its net | 0 markers, 12 of 12; extra rules outside the sign-off: none in the block's wiring, 12,294 markers inside the kit's SRAMs, on 1.3 and 1.2 (runs xd4, xd3) as on 1.1 (xd2) | r14, xd4 |
| Reserved Metal5 tracks | no wire | none on the 69 groups | r13 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um; 894 trunk nets, pin access at most 2.69 um | r13 |
| Scan | full scan, eight chains | 17,067 scan flip-flops (111 of them spares), eight chains shift correctly in the layout netlist | r13 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 13 of 13 bench items, 99.5% and 96.2%, 26 of 30 and 17 of 20 mutants | r13 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent, in the sign-off and the project's layout equivalence | r14, ci15 |
| Hand-off views | rebuilt equal to the committed ones | LEF, 3 Liberty, 2 SDC, the spare table and 8 large views written from c4 and equal in r13's rebuild | r13 |
| Sign-off | SIGNOFF PASS and the project checks | 1.2: SIGNOFF OPEN, 29 checks passed, goal `cell_area_um2` open, rule reports and project checks pass | r13 |
| Sign-off of 1.3 | SIGNOFF PASS of the ECO configuration | SIGNOFF PASS, 31 checks, on a clean rebuild with an empty home folder; rule reports, scan shift and masks pass, reset simulation of the routed netlist fails (pending) | r14 |
| Release | `--release` on a clean checkout | 1.3 SIGNOFF PASS with 32 checks, record 19 of 19; 1.2 and 1.1 not run (a goal is open); 1.0 SIGNOFF PASS with 31 checks (rel1r) | rel14 |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run `r13`
by class, as listed below, beside those of release 1.1 (run `r12`).

| Class | Cells | Area (um2) | Added by the layout | 1.1 cells | 1.1 area (um2) |
|---|---|---|---|---|---|
| logic | 84,747 | 809,857 | 2,224 | 84,184 | 806,517 |
| scan flip-flops | 16,956 | 1,077,982 | 0 | 16,956 | 1,078,418 |
| clock gates | 151 | 4,658 | 0 | 151 | 4,658 |
| tie cells | 3,431 | 24,901 | 3,431 | 2,788 | 20,234 |
| port buffers | 491 | 5,307 | 491 | 490 | 5,258 |
| repair buffers | 13,709 | 105,712 | 13,709 | 15,730 | 127,458 |
| hold buffers | 3,685 | 42,687 | 3,685 | 4,257 | 45,371 |
| clock tree | 3,246 | 61,118 | 3,246 | 3,180 | 59,570 |
| scan-enable buffers | 2,442 | 13,519 | 2,442 | 2,429 | 13,505 |
| antenna, lockup | 4 | 45 | 4 | 6 | 56 |
| total without spares | 128,862 | 2,145,788 | 29,232 | 130,171 | 2,161,045 |
| spare cells | 1,701 | 22,495 | 1,701 | 0 | 0 |
| total | 130,563 | 2,168,282 | 30,933 | 130,171 | 2,161,045 |

Of the hold buffers, 2,165 serve SRAM inputs and 100 scan paths alone.
The route stage's hold rounds now add none (1,916 in release 1.1), as
they repair only ends under their margin; most of the others come from
the tree stage's hold repair. The spare cells include 111 flip-flops,
which are clocked and in the scan chains. Of the 643 tie cells more than
in release 1.1, most tie the spares' inputs (627 in run sp1).

## RTL freeze

Release 1.0 froze the RTL at commit 7e5b866. Release 1.1 changes it only
to clock-gate the register groups that hold their value (commits 3fd4f54
to b937db1), as the specification's clocking section describes; the
testbench is unchanged. Release 1.2 leaves the RTL of release 1.1 as it
is. At the freeze the synthesized standard-cell area
was 1,704,983 um2 (1,706,064 um2 in release 1.1) and the macro area
969,168 um2. At 58% starting utilization and 3:2 they give a die of
2,775.84 x 1,852.20 um (5,141,411 um2) around a core of 2,755.68 x
1,829.52 um. The run record *RTL freeze* gives the details.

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
- `doc/release_notes.rst`: releases 1.0 to 1.3, their targets and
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

The test command, which CI runs, is:

    make ci

It runs the sign-off lock, design, testbench, coverage and mutant checks,
the design and testbench checks of ECO 1 on its patched sources
(`make eco1-bench`, 11 s on a clean copy in run so9), synthesis, the layout stages to GDS, the sign-off early check on the
placed DEF, the sign-off placement, routing, parasitics, timing and
constraint groups on the routed block, equivalence of the synthesized and
the routed netlists with the RTL, and the project's own checks: floorplan,
four-state reset simulation, scan shift through every chain, and the two
rule reports. A project check may fail only while `signoff/pending` lists
its key. On a clean clone with an empty home folder it passed in 1,584 s
(run `ci16`). `make signoff` builds everything and runs the whole sign-off and
the same checks; `make handoff` writes the hand-off views (GDS, LEF,
Liberty and SPEF for each corner, netlist and constraints) into
`build/handoff/` and reads each one back; `make signoff` builds them too,
since the sign-off compares them with the copies of release 1.2 under
`views/release-1.2/`. `make check-views` compares a rebuild with them, and
`make check-bad-inputs` shows that each hand-off check, both rule
reports and the mask comparison fail on a bad input.

ECO 1 (release 1.3) has targets of its own, which write under
`build/eco1/`. After the base sign-off, `make signoff` builds the patched
sources, their netlist and the ECO layout, compares the ECO's GDS with the
base GDS layer by layer, writes the ECO's hand-off views, runs the ECO's
sign-off configuration and the four project checks of the ECO layout.

| Target | What it does |
|---|---|
| `eco1-rtl`, `eco1-synth` | the patched copy of the sources and its netlist |
| `eco1-layout` | the ECO layout on the spare cells of the 1.2 layout |
| `eco1-masks` | XOR of every layer against the base GDS; only Metal1 to Metal5 and Via1 to Via4 may differ |
| `eco1-reset-sim`, `eco1-scan-sim` | reset and scan shift simulations of the ECO's routed netlist |
| `eco1-report-trunks`, `eco1-report-reserved` | both rule reports on the ECO's DEF |
| `eco1-handoff` | the hand-off views of the ECO layout, with the spare and mapping tables |
| `eco1-views`, `eco1-check-views` | copy the small views of release 1.3 to `views/`, or compare a rebuild with them |
| `eco1-bench` | the sign-off design and testbench checks of the patched sources |
| `eco1-paths`, `eco1-wires` | slack of the new paths on the ECO sign-off's parasitics; new and rerouted nets and wire by layer against the 1.2 DEF |
| `eco1-picture` | the picture of the new nets over the placed cells |
| `eco1-drc-extra` | the kit's extra DRC rules on the ECO's GDS, outside CI |

The reference cases are generated by `python3 tests/gen_cases.py`
(`--check` compares them with the committed files).

## Open items

Open items are listed in `signoff/pending` (one row each, with its figure)
and failing testbench runs in `tb/pending`. At present `signoff/pending`
holds two rows: the cell-area goal and the ECO's reset simulation of the
routed netlist, in which six scan outputs stay unknown after reset (runs
`ck1` and `r14`). No testbench run fails. The extra
rules of the kit's DRC deck are left out of the sign-off runs, as at a
release of this size; `make drc-extra` runs them on the final GDS outside
CI, and `make eco1-drc-extra` on the ECO's GDS. They ran on the 1.3
layout (2 h 23 min, run xd4), the 1.2 layout (run xd3) and the 1.1 layout
(2 h 50 min, run xd2), and each time found the same 12,294 markers, all
inside the kit's SRAM macros and their cells (`metal1_pin_Offgrid` and
`M2.c1`), and none in the block's own wiring. The known weaknesses are
listed in the integration notes (section 13) and in the review table
(section 5).
