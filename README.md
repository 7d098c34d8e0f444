# Gafftopsail-SRA

Gafftopsail-SRA (`sra`) is the strip registration and averaging engine of an eye-tracking retinal OCT
processor. It measures the axial motion of each strip of 16 A-scans against a reference strip, shifts the
strip back with four-tap cubic convolution to 1/32 sample, and adds it, weighted by the quality of the
measurement, into 32-bit partial sums. It is one flat ASAP7 block at 1.5 GHz with sixteen
`fakeram_256x64` macros on an L-shaped outline, built with one lane group.

<img src="runs/img/r40_spares_small.png" width="420" alt="Layout of sra, release 2.0: the L outline with its sixteen macros in blue, the standard cells in grey, and the 53 clusters of spare cells in red frames with the point that placement chose for each as a yellow cross">

**Status: release 2.1, signed off.** Release 2.1 is release 2.0 with the RTL's assertions turned off in test
mode, on the same netlist and layout: the synthesized netlist and the final DEF are byte for byte release
2.0's, and the synthesized netlist is proved equal to the new RTL. Run R43, `make signoff` with the release
bars from a clean checkout of the release commit a3c7f5e beside the locked files, ended in
`SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (106 minutes), with the lock check 3 of 3 and the record check 21 of 21 against R40's
rows. Its sign-off figures equal R40's, so the table below gives R40's figures for both releases, with the
rows that release 2.1 added or changed marked R43 or CI. CI judges the routed layout's slack again (see
Building and testing).

Release 2.0 is the next tape-out of release 1.4's function, cycle for cycle
at the ports: `ID` 0x5352_0301, `QFLOOR` and `REJECTS`, `STATUS[3]` `LOST`. The quality floor and the
lost-strip flag, which releases 1.2 and 1.4 added as ECOs, are ordinary RTL in the modules that own their
registers, and one flow builds every layer again on release 1.1's outline, macro places and pins. The flow
places the spare cells of release 1.3 before global placement and clocks every spare flop from the start,
and it builds a clock tree that keeps every pin of both trees, trunk and gates included, under the design's
60 ps of slew, which both SDCs now state. The figures below come from run R40, `make signoff` with
`--record` from a clean checkout of commit b3ded2c beside the locked files, which ended in
`SIGNOFF PASS sra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` (85 minutes). Run R41, `make signoff` with the release bars from a clean checkout of the release commit 14793c3
beside the locked files, ended in `SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
(87 minutes), with the lock check 3 of 3 and the record check 21 of 21 against R40's rows, on a final DEF
byte for byte R40's. [signoff/pending](signoff/pending) is empty. Two
mutant survivors stay argued and not proved, and the other open items are listed in the
[release notes](doc/release_notes.rst).

RTL freeze 2.0 was declared at the fold, commit 3cf7611: the RTL of releases 1.2 and 1.4 as ordinary RTL.
A later change of `rtl/` needs a reason from a report, a review or a failing test. Release 2.1's change
(commit f5d4287) came from a failing test: the test mode bench stops on the RTL's assertions without it. The lock holds release
1.4's bench and cases since release 2.0, so the lock check of a 1.x commit now fails on `tb/`; releases 1.0
to 1.4 were checked against release 1.1's bench, and their sign-offs stand as recorded.

| target | limit | measured | run |
|---|---|---|---|
| sign-off with the release bars, lock applied | SIGNOFF PASS | release 2.1, R43: `SIGNOFF PASS sra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (lock 3 of 3, record 21 of 21); release 2.0, R40 with `--record`: `SIGNOFF PASS sra: 28 passed` and R41: `SIGNOFF PASS sra: 29 passed` | R43, R40, R41 |
| function of release 1.4, cycle for cycle at the ports | `ID` 0x5352_0301, `QFLOOR`, `REJECTS`, `LOST` | locked bench 16 of 16; 10 of 10 wrong designs of `LOST` and `ID` caught; `REJECTS` add proved for every start value, three broken adds rejected; synthesized and final netlists proved equal to the RTL; sign-off equiv 6 of 6, rtl 7 of 7 | R40 |
| clock | 1.5 GHz (0.666667 ns) | setup +12.9 ps in sign-off (func, SS) | R40 |
| setup and hold in func and shift at SS, FF and TT, extracted | setup at least +10 ps, hold at least +5 ps | setup +12.9 ps (func SS; +92.0 TT, +129.6 FF; shift +2,558 ps and more); hold +13.0 ps (shift FF; func FF +14.2, TT +17.9, SS +25.8); slack 39 of 39 | R40 |
| fit turnaround, constant | <= 37 cycles, 23 at RTL freeze | 23 cycles on every strip of every bench run; the stage slack table sums to 23 | R40 |
| strip period | <= 1,062 cycles (one group) | 1,047 cycles | R40 |
| throughput | >= 20 M A-scans/s | 22.9 M A-scans/s | R40 |
| lane groups | 1 or 2, nearest 86,000 placed cells | 1 (78,463 placed in R4; 104,889 with two) | R3, R4 |
| cells after routing | <= 86,000 | 83,259 (81,325 in release 1.4) | R40 |
| outline | 50,395.6 um2, release 1.1's pins | 50,395.6 um2 (245.916 by 204.930 um); the abstract's 942 pins equal release 1.4's by name, direction, layer and place | R40 |
| utilization of the L after routing | <= 66.5% | 65.95% | R40 |
| SLVT share of cells | <= 32% | 8.49% | R40 |
| datapath register fanout after cloning | <= 24 loads | 0 registers over, 327 clones in the clone map | R40 |
| clock skew, clk and lite_clk, every corner | 5% of the clk period (33.3 ps) | clk 22.8 ps at SS (19.7 FF, 17.9 TT), lite_clk 9.9 ps at SS; crossing skew at most 15.0 ps; sign-off 21.8 ps | R40 |
| clock-path slew at every pin of both trees, every corner and mode | 60 ps | worst 51.5 ps at SS (a register pin; trunk buffers 51.2, gates 50.4, macro pins 30.0 to 37.3), 0 of 23,821 pins over; release 1.4 had 82.0 ps | R40 |
| macros clocked through their own gates | every macro | 16 of 16 | R40 |
| static IR drop per rail | <= 3% | VDD 1.78%, VSS 1.34% at 89.5 mW | R40 |
| power at TT on the workload, `QFLOOR` at 0 | <= 95 mW | 89.5 mW (86.9 mW in release 1.4), 12.3 mW of it in the clock trees | R40 |
| global-route overflow, router DRC | 0 | global route without overflow; router DRC 0; sign-off routing 6 of 6 | R40 |
| DRC and LVS of the GDS | pass | pass (DRC on the windows that sign-off samples) | R40 |
| bench, coverage, mutants | pass, 90%, 85% and 70% | pass; lines 99.84%, branches 99.75%; mutants 29 of 30 and 17 of 20, drawn again on the folded RTL; survivor 1 proved, 104 proved under the block's order, 96 and 108 argued (release notes) | R40 |
| spare cells | release 1.3's clusters, every spare flop clocked and chained | 903 cells in 53 clusters, all 108 flops on their ungated trees and chains; spare check 0 misses; the list handed off | R40 |
| scan shift through every chain, then leave test mode | pass | 16 of 16 chains, spare flops in | R40 |
| four-state reset simulation | no control output unknown | pass, from a functional start and from test mode | R40 |
| RTL simulation through test mode | no assertion fires, every output right after the reset | 38 of 38 spells of test mode during strip traffic, 19,861 beats and 1,402 register reads compared, 0 mismatches; the run with checks enabled by reset alone stops on `sra_fit`'s and `sra_strip_buf`'s assertions | R43 |
| gate-level simulation | pass | 24 of 24 runs from four starts, synthesized and final netlists | R40 |
| hand-off views | GDS, netlist, SPEF, abstract, Liberty at SS, TT and FF, SDC by mode, clone map, stage slack table, spare list | all written from R40's database and read back | R40 |
| CI | about 30 minutes, judging the routed layout's slack | 47 minutes, 22 of 22, on a clean clone of fd469c1, 30 of them in the layout sign-off: **aim missed by 17 minutes** | CI |

The runs and their records are in [runs/](runs/README.rst). The hand-off (`make views`) holds the GDS,
netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, the SDC of each mode, the clone map, the stage
slack table and the spare list, and the [integration notes](doc/integration.rst) say how to use them.

## RTL freeze and release 1.1

The RTL was first frozen at commit 0508784, the RTL of release 1.0 and of every run from R4 to R13. Release
1.1 changed it for power, on the sign-off's power report of R13: each macro clock and every register group of
eight or more bits with one enable is clock-gated, and the gates of the live port and the output buffer
open on registered conditions. The freeze fixed the outline that the specification's 63% utilization of
the L gives on the netlist of the freeze as placed with scan flops, and the flow holds that outline since:

| figure | value |
|---|---|
| bounding box width | 245.916 um |
| bounding box height | 204.930 um |
| bounding box area (die_area_um2) | 50,395.6 um2 |
| core area of the L | 38,478.2 um2 |
| cell area at the floorplan (scan flops) | 13,004.2 um2 |
| macro area | 11,235.8 um2 (16 macros) |
| notch corner | (147.528, 101.520) um |

## Releases 1.2 to 1.4 and where they are built

Releases 1.2 to 1.4 were made on release 1.1's layout as a chain of patched copies: the quality floor as a
functional ECO on the routed database (1.2), spare cells placed into that ECO's database (1.3) and the
lost-strip flag in metal on the spare cells (1.4). Release 2.0 folds their RTL into `rtl/` and builds
every layer again, so the make and CI of main no longer run the chain. Its scripts and patches stay in the
tree, outside the build and CI: [eco/](eco/README.rst), the drivers `tools/eco_patch.sh`,
`tools/eco_prove.sh`, `tools/spare_map.sh` and `tools/spare_prove.sh`, and the configurations
`signoff/sra_qfloor.toml`, `signoff/sra_qfloor_frozen.toml`, `signoff/sra_spares.toml`,
`signoff/sra_spares_frozen.toml` and `signoff/sra_lost.toml`. They run from commit df17858 (release 1.4),
whose Makefile includes them. Each release stays buildable from its commit with `make signoff` there:
release 2.1 from a3c7f5e (run R43), 2.0 from 14793c3 (R41), 1.4 from df17858 (R38), 1.3 from 1622685
(R35), 1.2 from 708885d (R30), 1.1 from b59443e (R22) and 1.0 from 1384de6 (R13). Their records and the
release notes give their figures.

## Documents

- [Specification](doc/spec.rst): the plan, with the arithmetic, strip sequencing, clocks, resets,
  implementation and floorplan.
- [Interface](doc/interface.rst): ports, stream formats, register map, resets, and the outcome where requests meet.
- [Integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
- [Release notes](doc/release_notes.rst): the content of each release, its known limits and open items.
- [Tools](tools/README.rst): which tool runs each step, with versions.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the lock and the locked bench with the
sign-off's mutant and coverage checks, the mutant proofs, the `REJECTS` proof with its broken adds, the bench
against wrong designs of `LOST`, the model's self-test, the four-state reset simulation and the test mode
simulation with its run on faulty units; synthesis and its equivalence proof; the floorplan and placement
at full size, the early sign-off run on the placed design and the layout check; the flow through the clock
tree, routing, the routed repair, fill and GDS; and on the final layout the sign-off's layout and timing
checks (`make layout-signoff`: placement, macros, grid, routing, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions), the proof of its netlist, the clock slew at every tree pin and the
spare check with its test. It prints `N passed, N failed`.

CI therefore fails on negative setup, hold, recovery, removal, gating or pulse-width slack of the routed
layout in any mode at any corner, on a router DRC violation, an open or a short, and on an unconstrained
path, unless [signoff/pending](signoff/pending) lists it. It does not run the sign-off's checks gatesim,
size, equiv, rtl, structure, crossings, power, ir, drc, lvs, goals and record, which `make signoff` runs;
the project's own proofs of the synthesized and final netlists run in CI.

The steps run in three tracks side by side: the bench checks with the proofs, the layout flow, and the
proofs and checks beside the flow. A step starts once the steps whose results it reads have passed, and a
step whose inputs failed is counted as failed without running. Each step writes its own log in `build/ci/`,
which `make ci` prints when the step ends, and a table of every step's result and time closes the run.
`.ci/run` on a clean clone of fd469c1 with an empty home passed 22 of 22 in 47 minutes, with nothing else
running on the machine. The layout sign-off takes 30 minutes of it, most of them in its two constraint
audits, so CI misses its aim of about 30 minutes by 17.

| command | result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make equiv`, `make equiv-final` | `build/synth/sra.v` and its proof against the RTL; the proof of `build/flow/final.v` against the RTL |
| `make floorplan place cts route eco final` | `build/flow/`: one database, DEF and report set per stage, then `final.def`, `final.v`, `final.spef`, `final.gds` |
| `make pictures` | floorplan, placement, final layout, congestion map and spare cluster pictures in `build/flow/` |
| `make check`, `make final-checks` | layout and scan checks on the placed design; clock, SLVT, fanout and clone checks on the final one |
| `make clock-slew` | the slew at every pin of both clock trees, in each mode and at each corner, against 60 ps (`build/flow/reports/clock_slew.rpt`) |
| `make spares-check`, `make spares-check-test` | every spare cell of the final layout against the plan, with its ties, clock and chain, and the spare list (`build/flow/spares.csv`); the same check on a layout with four faults, each of which it must name |
| `make scan-sim`, `make xsim` | scan shift simulation of the final netlist, four-state reset simulation |
| `make test-mode-sim`, `make test-mode-sim-fault` | test mode spells during strip traffic, each followed by a run of the short case from reset that is compared beat by beat and register by register; the same run on copies of the units whose checks are enabled by reset alone, which must fail on their assertions |
| `make crossing-slack` | worst setup and hold slack between `clk` and `lite_clk`, each mode and corner in a session of its own, with the parasitics of a sign-off run (`CROSSING_RUN`, by default `build/signoff-layout`) |
| `make views` | the hand-off views in `build/views/`: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, the SDC of each mode, the clone map, the stage slack table and the spare list, read back, compared with flat timing and checked |
| `make slack-table` | the stage slack table of the turnaround chain, window 3 and the pixel path (`build/views/sra_slack.rst`) |
| `make cell-classes` | the final cells counted by class, and the hold buffers by endpoint and mode |
| `make early`, `make layout-signoff` | early sign-off on the placed DEF; layout and timing sign-off checks on the routed design |
| `make sim TEST=workload SEED=1` | one bench run in the simulator |
| `make mutant-proof` | proof that the surviving mutant of `s3_carry` equals the field fit unit, and that the surviving mutant that keeps column 0 of `pending_anchor0` through a reset equals it under the block's order of windows and strip start and not without that order, each with a mutant that the proof must reject; a trace in which the surviving mutant of the resampler's stall read changes the unit's read enable |
| `make rejects-proof` | the `REJECTS` add proved for every start value, and three broken adds that the proof must reject |
| `make wrong-designs` | the bench's `tlast` run on the design and on ten wrong designs of `LOST` and the `ID`, each of which must fail |
| `make power-report POWER_RUN=FOLDER` | the power of a sign-off run folder by group, unit and cell class (`build/power/power_report.rst`) |
| `make shift-power` | estimate of the `shift` mode's power at 250 MHz from the scan shift simulation's activity (`build/power/shift_power.rst`) |
| `python3 scripts/enable_groups.py` | the enabled register groups of the RTL by enable, with their power in a sign-off run |
| `python3 scripts/compare_pins.py A.lef B.lef` | the pins of two abstracts compared by name, direction, layer and place |
| `make signoff` | the flow, the design's own checks and views, then the whole sign-off of `signoff/sra.toml` with the release bars |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is not
committed. `make signoff` from a clean checkout took 106 minutes on R43, beside a CI run (85 on R40, 106 on R37 for release 1.4's chain, 65 on R22 for release 1.1).

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, Yosys and SymbiYosys (the
proofs), OpenROAD (pictures), KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make,
git and Python 3 (standard library only). The sign-off command is the project's sign-off; the project writes
no copy of its checks.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`), the four-state reset, test mode and scan shift benches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, spare cells, scan, placement, clock tree, routing, routed repair, fill, view, check and picture scripts |
| `formal/` | the unit-level proofs of surviving mutants, with their miters and clock gate model, and the proof of the `REJECTS` add with its broken adds |
| `scripts/` | layout check, scan chain tracer, ROM generator, view check, pin comparison, spare picture, the bench against wrong designs |
| `signoff/` | sign-off configuration, locked limits, pending items; the configurations of releases 1.2 to 1.4's patched copies |
| `eco/` | the ECO chain of releases 1.2 to 1.4, outside the build; it runs at df17858 |
| `tools/` | everything that names a particular tool |
| `runs/` | run table and records |
