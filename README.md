<!-- README.md : pfl_linker block, status and targets -->

# OUTJO-PFL linker (`pfl_linker`)

`pfl_linker` is the particle-flow linker of the OUTJO trigger correlator,
implemented as one flat block on IHP SG13G2. It takes one event every 128
cycles of a 155 MHz clock (up to 128 tracks and 128 calorimeter clusters),
links every track to its nearest compatible cluster in eta and phi with two
match lanes of 36 distance units each, sums the linked pT on each cluster in
two-port SRAM accumulators, and sends charged and neutral candidates in a
fixed frame that ends 224 cycles after the event's first input word. It
holds 14 SRAM macros and about 111,000 synthesized standard cells, has
an APB3 register interface on its own 50 MHz clock, and tests its SRAMs
at speed with a built-in March C- run started over APB.

![Placed block by unit, run pl31](doc/pictures/units.png)

The picture shows the placement of run `pl31` (rebuilt in run `r23`) with
each top-level unit in its own colour: the cluster store in the north
band, the track store and one cluster bank in the south band, the two
accumulator SRAMs east of the middle, and the lanes between them. The
memory test's collars (green) sit in the band channels and the
accumulator island beside their SRAMs, and its controller `pfl_mbist`
(red) in the middle of the core; the channel of cluster bank 3 at the
south-east corner holds only its two wrappers' cells. It is made by `make pictures` from the
final DEF, as are the global-route congestion, the clock trunks by layer
and the spare-cell groups below.

| Congestion | Clock trunks |
|---|---|
| ![congestion, run pl31](doc/pictures/congestion.png) | ![trunks, run pl31](doc/pictures/trunks.png) |
| **Spare cells** | **Detours of release 1.1** |
| ![spare groups, run pl31](doc/pictures/spares.png) | ![detours, run r12](doc/pictures/detours.png) |

**Status: release 2.0, SIGNOFF OPEN with every check passed and only the
cell-area goal open (run `r24`); the project's checks pass.** Release 2.0
adds an at-speed memory test of the 14 SRAMs through the block's own input
registers and read captures (`MBIST_CTRL` at 0x0C0, `MBIST_STATUS` at
0x0C4; a run takes 5,131 cycles) and carries the `BANK_CONFLICTS` counter
of ECO 1 in the RTL. It is a new base layout with the outline, macros,
clocks, modes and pin positions of release 1.3, which it replaces. The
whole sign-off of `signoff/pfl_linker.toml` with `--record` on a clean
rebuild with an empty home folder (runs `r23` and `r24`, layout `pl31`)
passed 28 checks and left only the goal `cell_area_um2` open: 2,244,444
um2 against 2,100,000, of which the memory test adds about 67,000 um2 over
release 1.2, as the design review expected (finding B3). `--release`
therefore was not run. Setup slack is +0.069 ns, hold +0.045 ns, power
66.374 mW on the workload and 91.164 mW during a memory test run
(`signoff/pfl_linker_mbist.toml`, `--only power,ir`, run `mp31`), with a
static drop of 0.136% and 0.145%. The project's checks pass (run `r23`
and CI run `ci22`): scan shift through every chain, the reset simulation
of the RTL and of the routed netlist with `scan_out` compared, both rule
reports at zero, the floorplan check, the pin comparison with release 1.3
and the fault bench, which also passes on the routed netlist (run
`lfb1`). The clock-trunk report, which failed on the first 2.0
layout (run `pl27`, 43 um off rule), passes since the channel of cluster
bank 3 is kept for its wrappers during placement. Release 2.0 is not
signed off under the product's rules while the cell-area goal is open.

Release 1.3 is commit 784d33b (ECO 1 on the 1.2 layout, runs `r14` and
`rel14`, SIGNOFF PASS and `--release`), release 1.2 commit e5b4090 (run
`r13`, SIGNOFF OPEN on the cell-area goal alone), release 1.1 commit
33f24fc (run `r12`, SIGNOFF OPEN on the same goal) and release 1.0 commit
12774b1 (run `cl2`, SIGNOFF PASS and `--release`). Each stays buildable
from its own commit:

    git worktree add ../pfl-1.3 784d33b
    cd ../pfl-1.3 && make signoff

    git worktree add ../pfl-1.2 e5b4090
    cd ../pfl-1.2 && make signoff

and likewise 33f24fc for 1.1 and 12774b1 for 1.0. The release notes give
what each release contains and what was not run.

## Targets and results

Each figure names the run that gave it; the runs are described in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 155 MHz (6.451 ns) at the slow corner, 5% OCV, 0.2 ns uncertainty | setup slack +0.069 ns (1.3: +0.125) | r24 |
| Hold | met at the fast corner, 50 ps uncertainty | +0.045 ns, both modes (1.3: +0.047) | r24 |
| Scan shift | 25 MHz (40 ns) | setup +17.830 ns | r24 |
| Event interval | 128 cycles | 128 cycles, every event of the sustained workload | r24 |
| Latency | fixed, at most 224 cycles | 224 cycles for every event | r24 |
| Size | about 105,000 cells, `LANES` in {1, 2} | 111,097 synthesized cells (1.2: 108,312), `LANES` = 2; 135,425 placed | sy20, r24 |
| Power (goal) | at most 84.0 mW on the workload | 66.374 mW (1.3: 64.252) | r24 |
| Power of a memory test run | measured with the run's own activity | 91.164 mW, 43.05 mW of it in the SRAMs | mp31 |
| Memory test | March C-, 14 SRAMs, fail bit per macro, inverted check | fault-free run 0x0000 and inverted run 0x3FFF in the bench on RTL and both netlists; fault bench 17 of 17 cases, 13 of 13 failing without their fault, on the RTL and on the routed netlist | r24, r23, lfb1 |
| Mode rules | run and event starts exclusive, the event winning | bench run `modes`, 12 of 12 runs | r24 |
| Cell area (goal) | at most 2,100,000 um2 of standard cells | **2,244,444 um2, open**, 22,499 of it spare cells (1.2: 2,168,282) | r24 |
| Spare cells | about 1% of the cell area | 1,701 cells in 85 groups, 22,499 um2 | pl31 |
| Global route | within about 1.0 ns of the final slack | -0.585 ns after the route stage's repairs against +0.069 ns (1.2: -0.444 against +0.125) | pl31 |
| Macros | 14, 969,168 um2 | 14 placed, 969,168 um2 | r24 |
| Outline | 3:2, fixed at the freeze | 2,775.84 x 1,852.20 um (1.499), 5,141,411 um2 | r24 |
| Pin positions | equal to release 1.3 | 498 pins, 601 shapes equal (`make check-pins`) | r23, ci22 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 used; 0 router violations | r24 |
| Static IR drop | 3% per rail | 0.136% on the workload, 0.145% during a memory test run | r24, mp31 |
| DRC, LVS | no marker, every pin on its net | 0 markers, LVS 12 of 12; extra rules: 12,294 markers inside the kit's SRAMs, none in the block's wiring | r24, xd5 |
| Reserved Metal5 tracks | no wire | none on the 69 groups | r23, ci22 |
| Clock trunks | no trunk wire off Metal4 and Metal5 outside pin access | 0 um off rule, 1,072 trunk nets (first 2.0 layout pl27: 43.04 um in 3 nets) | r23, ci22 |
| Scan | full scan, eight chains, known after reset | eight chains shift correctly in the layout netlist; `scan_out` known after reset in the routed netlist | r23, ci22 |
| Testbench, coverage, mutants | pass, 90% lines and branches, sign-off bars | 16 of 16 bench items, 99.60% and 96.86%, 27 of 30 and 16 of 20 mutants | r24 |
| Equivalence | netlists equal to the RTL | synthesized and routed netlists equivalent | r24, ci22 |
| Hand-off views | rebuilt equal to the committed ones | LEF, 3 Liberty and 2 SDC equal in the rebuild (6 of 6), DEF equal to pl31 by SHA-256 | r23, r24 |
| Sign-off | SIGNOFF PASS and the project checks | SIGNOFF OPEN, 28 checks passed, goal `cell_area_um2` open; project checks pass | r24, r23 |
| Release | `--release` on a clean checkout | not run for 2.0 (a goal is open); 1.3 SIGNOFF PASS (rel14) | -- |

## Placed cells

The cell report (`make report-cells`) counts the placed cells of run
`pl31` by class, as listed below, beside those of release 1.2 (run `r13`),
whose cells release 1.3 kept.

| Class | Cells | Area (um2) | Added by the layout | 1.2 cells | 1.2 area (um2) |
|---|---|---|---|---|---|
| logic | 88,057 | 841,767 | 2,013 | 84,747 | 809,857 |
| scan flip-flops | 17,502 | 1,112,610 | 0 | 16,956 | 1,077,982 |
| clock gates | 166 | 5,120 | 0 | 151 | 4,658 |
| tie cells | 3,495 | 25,365 | 3,495 | 3,431 | 24,901 |
| port buffers | 482 | 5,382 | 482 | 491 | 5,307 |
| repair buffers | 14,363 | 108,866 | 14,363 | 13,709 | 105,712 |
| hold buffers | 3,615 | 40,439 | 3,615 | 3,685 | 42,687 |
| clock tree | 3,515 | 68,356 | 3,515 | 3,246 | 61,118 |
| scan-enable buffers | 2,520 | 13,967 | 2,520 | 2,442 | 13,519 |
| antenna, lockup | 9 | 73 | 9 | 4 | 45 |
| total without spares | 133,724 | 2,221,945 | 30,012 | 128,862 | 2,145,788 |
| spare cells | 1,701 | 22,499 | 1,701 | 1,701 | 22,495 |
| total | 135,425 | 2,244,444 | 31,713 | 130,563 | 2,168,282 |

The memory test adds 546 registers and 15 clock gates, and with its
multiplexers and compares about 67,000 um2 of the placed area. Repair
and hold buffers together stay within 1,000 um2 of release 1.2, as the
registers at the SRAM pins are placed at their pins; the clock tree is
7,238 um2 larger.

## RTL freeze

Release 1.0 froze the RTL at commit 7e5b866, and releases 1.1 and 1.2
changed it only to clock-gate register groups. Release 2.0 lifts the
freeze for the memory test and the counter of ECO 1 alone, and declares
a new freeze at commit 26a5ae7, the commit of its first whole clean
sign-off (runs `r21` and `r22`); the RTL is unchanged in the release
sign-off of run `r24`. A later change of the RTL needs a reason from a
report, a review or a failing test. The outline stays that of the 1.0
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
- `doc/release_notes.rst`: releases 1.0 to 2.0, their targets and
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
RTL, and the project's own checks: floorplan, four-state reset simulation
of the RTL and of the routed netlist, scan shift through every chain, the
two rule reports and the pin comparison with release 1.3, and the fault
bench again on the routed netlist. A project check
may fail only while `signoff/pending` lists its key. On a clean clone with
an empty home folder it passed in 1,571 s (run `ci25` on 87bdda8, with
the fault bench on the routed netlist; `ci22` on 1e09fac took 1,553 s).

`make signoff` builds everything, runs the whole sign-off of
`signoff/pfl_linker.toml`, the fault bench with and without its faults on
the RTL and on the routed netlist, the register bench and the project checks, and then the power and drop of
a memory test run (`make mbist-power`). `make handoff` writes the
hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist and
constraints) into `build/handoff/` and reads each one back, and `make
views` copies the small ones to `views/`, which the sign-off compares with
a rebuild. `make check-bad-inputs` shows that each hand-off check, both
rule reports and the pin comparison fail on a bad input.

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
figure). At present it holds one row: the cell-area goal, which the
memory test moved further off (finding B3 of the design review). No
testbench run fails. The extra rules of the kit's DRC deck are left out
of the sign-off runs, as at a release of this size; `make drc-extra` runs
them on the final GDS outside CI. On release 2.0 (run xd5, 9,651 s) it
found the 12,294 markers of releases 1.1 to 1.3 (runs xd2 to xd4), all
inside the kit's SRAM macros, and none in the block's own wiring. The known
weaknesses are listed in the integration notes (section 13) and in the
review tables (sections 5 and 7).
