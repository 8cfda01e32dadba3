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

![Placed block by unit, run r12](doc/pictures/units.png)

The picture shows the placement of run `r12` with each top-level unit in
its own colour: the cluster store in the north band, the track store and
one cluster bank in the south band, the two accumulator SRAMs east of the
middle, and the lanes between them. It is made by `make pictures` from the
final DEF, as are the global-route congestion and the clock trunks by
layer below.

| Congestion | Clock trunks |
|---|---|
| ![congestion, run r12](doc/pictures/congestion.png) | ![trunks, run r12](doc/pictures/trunks.png) |

**Status: release 1.1 candidate, not released; release 1.0 stays the
signed-off release.** Release 1.1 gates the clocks of the register groups
that hold their value and takes added cells back in the layout: power on
the workload falls from 93.4 to 62.8 mW. The whole sign-off of its layout,
run `r12` (commit 23d2818), passed every check, both rule reports and the
project's own checks pass, and it ended in **SIGNOFF OPEN**, because one
goal of the release is open: the placed standard-cell area is 2,161,045
um2 against a goal of at most 2,100,000 um2, listed in `signoff/pending`
with what limits it after seven attempts. `signoff run --release` was not
run on it, since nothing may be open there.

Release 1.0 is commit 12774b1 (layout of run `cl2`, SIGNOFF PASS, and
`--release` with SIGNOFF PASS on a clean rebuild, runs `rel1` and
`rel1r`). It stays buildable from its own commit:

    git worktree add ../pfl-1.0 12774b1
    cd ../pfl-1.0 && make signoff

The release notes give what each release contains and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.130 ns (1.0: +0.143) | r12 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.080 ns, both modes (1.0: +0.036) | r12 |
| Scan shift | 25 MHz (40 ns) | setup +17.8 ns, hold +0.080 ns | r12 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | r12 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | r12 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 108,312 synthesized cells, `LANES` = 2; 130,171 placed | r12 |
| Power (goal of 1.1) | at most 84.0 mW on the workload | 62.832 mW (1.0: 93.373) | r12 |
| Cell area (goal of 1.1) | at most 2,100,000 um2 of standard cells | **2,161,045 um2, open** (1.0: 2,167,760) | r12 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | r12 |
| Outline | 3:2, fixed at the freeze | 2,775.84 x 1,852.20 um (1.499), 5,141,411 um2 | r12 |
| Pin edges | tracks and clusters west, candidates east, APB and scan north | 262 west, 131 east, 103 north (floorplan unchanged since 1.0) | ho2 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | r12 |
| Static IR drop | 3% per rail | 0.110% | r12 |
| DRC, LVS | no marker, every pin on its net | 0 markers, 12 of 12; extra rules outside the sign-off: none in the block's wiring | r12, xd2 |
| Reserved Metal5 tracks | no wire | none on the 69 groups | r12 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um; 910 trunk nets, pin access at most 2.69 um | r12 |
| Scan | full scan, eight chains | 16,956 scan flip-flops, eight chains shift correctly in the layout netlist | r12 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 13 of 13 bench items, 99.5% and 96.2%, 26 of 30 and 17 of 20 mutants | r12 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent, in the sign-off and the project's layout equivalence | r12 |
| Hand-off views | rebuilt equal to the committed ones | LEF, 3 Liberty, 2 SDC and 8 large views written from r12 and checked by the sign-off | r12 |
| Sign-off | SIGNOFF PASS and the project checks | SIGNOFF OPEN: 29 checks passed, goal `cell_area_um2` open; rule reports pass | r12 |
| Release | `--release` on a clean checkout | 1.1 not run (a goal is open); 1.0: SIGNOFF PASS, 31 checks | rel1r |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run `r12`
by class, as listed below, beside those of release 1.0 (run `cl2`).

| Class | Cells | Area (um2) | Added by the layout | 1.0 cells | 1.0 area (um2) |
|---|---|---|---|---|---|
| logic | 84,184 | 806,517 | 899 | 87,260 | 829,774 |
| scan flip-flops | 16,956 | 1,078,418 | 0 | 16,942 | 1,077,139 |
| clock gates | 151 | 4,658 | 0 | 99 | 3,054 |
| tie cells | 2,788 | 20,234 | 2,788 | 2,555 | 18,543 |
| port buffers | 490 | 5,258 | 490 | 491 | 5,213 |
| repair buffers | 15,730 | 127,458 | 15,730 | 16,124 | 120,293 |
| hold buffers | 4,257 | 45,371 | 4,257 | 3,167 | 35,590 |
| clock tree | 3,180 | 59,570 | 3,180 | 3,355 | 59,001 |
| scan-enable buffers | 2,429 | 13,505 | 2,429 | 2,867 | 19,120 |
| antenna, lockup | 6 | 56 | 6 | 2 | 34 |
| total | 130,171 | 2,161,045 | 29,779 | 132,862 | 2,167,760 |

Of the hold buffers, 2,066 serve SRAM inputs and 128 scan paths alone
(527 in release 1.0). The route stage's first hold round on extracted
wires adds 1,916 of them, padding ends that meet hold by less than its
margin (run record *Extraction and limits against sign-off*, section 4).

## RTL freeze

Release 1.0 froze the RTL at commit 7e5b866. Release 1.1 changes it only
to clock-gate the register groups that hold their value (commits 3fd4f54
to b937db1), as the specification's clocking section describes; the
testbench is unchanged. At the freeze the synthesized standard-cell area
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
- `doc/release_notes.rst`: releases 1.0 and 1.1, their targets and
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
synthesis, the layout stages to GDS, the sign-off early check on the
placed DEF, the sign-off placement, routing, parasitics, timing and
constraint groups on the routed block, equivalence of the synthesized and
the routed netlists with the RTL, and the project's own checks: floorplan,
four-state reset simulation, scan shift through every chain, and the two
rule reports. A project check may fail only while `signoff/pending` lists
its key. `make signoff` builds everything and runs the whole sign-off and
the same checks; `make handoff` writes the hand-off views (GDS, LEF,
Liberty and SPEF for each corner, netlist and constraints) into
`build/handoff/` and reads each one back; `make signoff` builds them too,
since the sign-off compares them with the copies under `views/`.
`make check-views` compares a rebuild with `views/`, and
`make check-bad-inputs` shows that each hand-off check and both rule
reports fail on a bad input.

The reference cases are generated by `python3 tests/gen_cases.py`
(`--check` compares them with the committed files).

## Open items

Open items are listed in `signoff/pending` (one row each, with its figure)
and failing testbench runs in `tb/pending`. At present `signoff/pending`
holds one row, the cell-area goal of release 1.1, and no testbench run
fails. The extra rules of the kit's DRC deck are left out of the sign-off
runs, as at a release of this size; `make drc-extra` runs them on the
final GDS outside CI (2 h 50 min on the 1.1 layout, run xd2). They
found 12,294 markers there, all inside the kit's SRAM macros and their
cells (``metal1_pin_Offgrid`` and ``M2.c1``) and none in the block's own
wiring. The known
weaknesses are listed in the integration notes (section 12) and in the
review table (section 5).
