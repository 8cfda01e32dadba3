<!-- README.md : pfl_linker block, status and targets -->

# OUTJO-PFL linker (`pfl_linker`)

`pfl_linker` is the particle-flow linker of the OUTJO trigger correlator,
implemented as one flat block on IHP SG13G2. It takes one event every 128
cycles of a 155 MHz clock (up to 128 tracks and 128 calorimeter clusters),
links every track to its nearest compatible cluster in eta and phi with two
match lanes of 36 distance units each, sums the linked pT on each cluster in
two-port SRAM accumulators, and sends charged and neutral candidates in a
fixed frame that ends 224 cycles after the event's first input word. It
holds 14 SRAM macros and about 110,000 standard cells, and has an APB3
register interface on its own 50 MHz clock.

![Placed block by unit, run cl2](doc/pictures/units.png)

The picture shows the placement of run `cl2` with each top-level unit in
its own colour: the cluster store in the north band, the track store and
one cluster bank in the south band, the two accumulator SRAMs east of the
middle, and the lanes between them. It is made by `make pictures` from the
final DEF, as are the global-route congestion and the clock trunks by
layer below.

| Congestion | Clock trunks |
|---|---|
| ![congestion, run cl2](doc/pictures/congestion.png) | ![trunks, run cl2](doc/pictures/trunks.png) |

**Status: signed off, release 1.0.** The whole sign-off of run `cl2` (the
layout of commit ec76c38, built in a clean worktree of that commit) ended
in **SIGNOFF PASS**, with `signoff/pending` empty and both rule reports
clean. Release 1.0 is commit 12774b1: rebuilt from a clean checkout with an
empty home folder (run `rel1`, every view equal to the committed ones),
it passed `signoff run signoff/pfl_linker.toml --release` with **SIGNOFF
PASS**, 31 checks (run `rel1r`). The release notes give what it contains
and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.143 ns | cl2 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.036 ns, both modes | cl2 |
| Scan shift | 25 MHz (40 ns) | setup +17.9 ns, hold +0.036 ns | cl2 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | fn1, cl2 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | fn1, cl2 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 109,740 synthesized cells, `LANES` = 2; 132,862 placed | syn3, cl2 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | cl2 |
| Outline | 3:2, fixed at the freeze | 2,775.84 x 1,852.20 um (1.499), 5,141,411 um2, 62.2% routed | cl2 |
| Pin edges | tracks and clusters west, candidates east, APB and scan north | 262 west, 131 east, 103 north | cl2 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | cl2 |
| Static IR drop | 3% per rail | 0.166% | cl2 |
| DRC, LVS | no marker, every pin on its net | 0 markers (extra rules not run), 12 of 12 | cl2 |
| Reserved Metal5 tracks | no wire | none on the 69 groups | cl2 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um; 801 trunk nets, pin access at most 2.04 um | cl2 |
| Scan | full scan, eight chains | 16,942 scan flip-flops, eight chains shift correctly in the layout netlist | cl2 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 9 of 9 runs, 99.5% and 97.5%, 90% of mutants found | fn1, cl2 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent, in the sign-off and the project's layout equivalence | cl2 |
| Power | measured on the workload | 93.4 mW | cl2 |
| Hand-off views | rebuilt equal to the committed ones | LEF, 3 Liberty, 2 SDC equal; 8 large views equal by SHA-256 | cl2, ho2 |
| Sign-off | SIGNOFF PASS and the project checks | SIGNOFF PASS, 30 checks; both rule reports pass | cl2 |
| Release | `--release` on a clean checkout | SIGNOFF PASS, 31 checks; views rebuilt equal | rel1, rel1r |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run `cl2`
by class, as listed below.

| Class | Cells | Area (um2) | Added by the layout |
|---|---|---|---|
| logic | 87,260 | 829,774 | 1,579 |
| scan flip-flops | 16,942 | 1,077,139 | 0 |
| clock gates | 99 | 3,054 | 0 |
| tie cells | 2,555 | 18,543 | 2,553 |
| port buffers | 491 | 5,213 | 491 |
| repair buffers | 16,124 | 120,293 | 16,124 |
| hold buffers | 3,167 | 35,590 | 3,167 |
| clock tree | 3,355 | 59,001 | 3,355 |
| scan-enable buffers | 2,867 | 19,120 | 2,867 |
| antenna, lockup | 2 | 34 | 2 |
| total | 132,862 | 2,167,760 | 30,138 |

Of the hold buffers, 2,029 serve SRAM inputs and 527 scan paths alone.
The scan-only ones join registers on different clock-tree branches, and
most are padding by the route stage's hold repair: by estimate, 430 of the
441 held register links would meet hold without them (run rel1, the same
layout; run record *Closure of clock trunks, channels and size*, section 3).

## RTL freeze

The RTL is frozen at commit 7e5b866, the last change under `rtl/`. The
synthesized standard-cell area is 1,704,983 um2 and the macro area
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
- `doc/release_notes.rst`: release 1.0, its targets and figures, what was
  not run and how to rebuild each view.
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
and failing testbench runs in `tb/pending`. At present both are empty. The
extra rules of the kit's DRC deck are left out of the sign-off runs, as at
a release of this size, and the chip's DRC must run them. The known
weaknesses are listed in the integration notes (section 12) and in the
review table (section 5).
