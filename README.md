# Gafftopsail-SRA

Gafftopsail-SRA (`sra`) is the strip registration and averaging engine of an eye-tracking retinal OCT
processor. It measures the axial motion of each strip of 16 A-scans against a reference strip, shifts the
strip back with four-tap cubic convolution to 1/32 sample, and adds it, weighted by the quality of the
measurement, into 32-bit partial sums. It is one flat ASAP7 block at 1.5 GHz with sixteen
`fakeram_256x64` macros on an L-shaped outline, built with one lane group.

<img src="runs/img/r22_final_small.png" width="420" alt="Routed layout of sra, release 1.1: the L outline, the live bank row across the notch corner and the two reference stacks">

**Status: release 1.1, signed off.** The figures below come from commit b59443e, the release commit, and
release 1.0 stays at commit 1384de6. Release 1.1 gates the clock of each memory macro by its registered
request and of every register group of eight or more bits with one enable, which takes the block from
141.8 mW to 86.5 mW at TT on the workload. Run R22 rebuilt the block from a clean checkout of the
release commit with one `make signoff` command: synthesis, every layout stage to GDS, the design's own
checks, the hand-off views, and the sign-off's whole run with its release bars, which ended in
`SIGNOFF PASS sra: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. [signoff/pending](signoff/pending) is empty. The lock check had nothing to compare in that clone, which has no lock folder beside it, and `signoff run signoff/sra.toml --only lock` passed on the same commit where the lock is present. What is still open is listed in the [release notes](doc/release_notes.rst).

| target | limit | measured | run |
|---|---|---|---|
| power at TT on the workload (release 1.1) | <= 95 mW | 86.5 mW (macros 41.9 mW with the 25.6 mW that the sign-off adds; 141.8 mW in release 1.0) | R22 |
| clock | 1.5 GHz (0.666667 ns) | setup WNS +11.3 ps in sign-off (+10.2 ps in the flow's final report) | R22 |
| setup and hold in func and shift at SS, FF and TT with OCV, extracted | slack >= 0 | met: sign-off slack 39 of 39 items, setup +11.3 ps, hold +9.9 ps | R22 |
| fit turnaround, constant | <= 37 cycles, 23 at RTL freeze | 23 cycles on every strip of every bench run; the stage slack table sums to 23 | bench, R21 |
| strip period | <= 1,062 cycles (one group) | 1,047 cycles | bench |
| throughput | >= 20 M A-scans/s | 22.9 M A-scans/s | bench |
| lane groups | 1 or 2, nearest 86,000 placed cells | 1 (78,463 placed in R4; 104,889 with two) | R3, R4 |
| cells after routing (release 1.1) | <= 86,000 | 79,437 (85,605 in release 1.0) | R21 |
| outline at RTL freeze | 50,395 to 50,396 um2 | 50,395.6 um2 (245.916 by 204.930 um) | R21 |
| utilization of the L | 63% at the floorplan, <= 66.5% after routing (release 1.1) | 61.34% at the floorplan on the frozen L, 64.77% after routing | R21 |
| SLVT share of cells | <= 32% | 8.51% | R21 |
| datapath register fanout after cloning | <= 24 loads | 0 registers over, 329 clones in the clone map | R21 |
| clock skew, clk and lite_clk, every corner | 5% of the clk period (33.3 ps) | clk 31.4 ps at SS (24.1 FF, 25.8 TT), lite_clk 7.3 ps; crossing skew at most 19.4 ps | R21 |
| macros clocked through their own gates | every macro | 16 of 16; clock pin slew 35.6 to 44.4 ps at SS, 24.5 to 29.2 ps at TT | R21 |
| static IR drop per rail | <= 3% | VDD 1.81%, VSS 1.31% at 86.5 mW | R22 |
| router DRC, global-route overflow | 0 | 0 and 0 | R21 |
| DRC and LVS of the GDS | pass | pass (DRC on the windows that sign-off samples) | R22 |
| bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass; lines 99.8%, branches 99.7%; mutants 29 of 30 and 17 of 20; of the four survivors one is proved equivalent at the unit level (`make mutant-proof`), two are argued equivalent in the records of R8 and R9, and one is argued in the record of R14 to R22 | R22 |
| equivalence | proved | synthesized and final netlists with the RTL (equivalence checker, `make equiv`, `make equiv-final`); final with synthesized and the RTL (sign-off) | R22 |
| scan shift through every chain, then leave test mode | pass | 16 of 16 chains (19,586 flops with the clones), in reset after test mode | R21, R22 |
| four-state reset simulation | no control output unknown | pass, from a functional start and from test mode | R21, CI |
| whole sign-off with the release bars | SIGNOFF PASS | SIGNOFF PASS sra: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults | R22 |

The runs and their records are in [runs/](runs/README.rst). The hand-off (`make views`) holds the GDS,
netlist, SPEF, abstract LEF, Liberty at SS, TT and FF, the SDC of each mode, the clone map and the stage
slack table, and the [integration notes](doc/integration.rst) say how to use them.

## RTL freeze and release 1.1

The RTL was frozen at commit 0508784, the RTL of release 1.0 and of every run from R4 to R13. Release 1.1
changed it for power, on the sign-off's power report of R13: each macro clock and every register group of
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

## Documents

- [Specification](doc/spec.rst): the plan, with the arithmetic, strip sequencing, clocks, resets,
  implementation and floorplan.
- [Interface](doc/interface.rst): ports, stream formats, register map, resets, and the outcome where requests meet.
- [Integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
- [Release notes](doc/release_notes.rst): the content of release 1.0, its known limits and open items.
- [Tools](tools/README.rst): which tool runs each step, with versions.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench,
mutant and coverage checks, the proof of a surviving mutant, the model's self-test, the four-state reset simulation, synthesis, the
equivalence proof, the floorplan and placement at full size, the early sign-off run on the placed design,
the layout check, the flow through clock trees, routing, the routed repair, fill and GDS, the scan shift
simulation of the final netlist, the design's final checks, the proof of the final netlist against the RTL, the
hand-off views with their check, and the sign-off's layout and timing checks on
the routed layout (unconstrained endpoints, constraints that match nothing, macros, supplies, unrouted
nets, DRC of the router and negative slack), and prints `N passed, N failed`.

The steps run in three tracks side by side: the bench checks with the mutant proof, the layout flow with
the layout sign-off, and the proofs, checks and views beside the flow. A step starts once the steps whose
results it reads have passed, and a step whose inputs failed is counted as failed without running. Each
step writes its own log in `build/ci/`, which `make ci` prints when the step ends, and a table of every
step's result and time closes the run. From a clean checkout `.ci/run` took about 36 minutes at release
1.0, against 64 with the steps in sequence, and the layout sign-off 27 of them, most of it in its
constraint audits ([CI time with the steps side by side](runs/ci_time.rst)). The routed repair of release
1.1 trims the clock tree branch by branch and takes 502 s in R21, against 78 s in R13.

| command | result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make equiv`, `make equiv-final` | `build/synth/sra.v` and its proof against the RTL; the proof of `build/flow/final.v` against the RTL |
| `make floorplan place cts route eco final` | `build/flow/`: one database, DEF and report set per stage, then `final.def`, `final.v`, `final.spef`, `final.gds` |
| `make pictures` | floorplan, placement, final layout and congestion map pictures in `build/flow/` |
| `make check`, `make final-checks` | layout and scan checks on the placed design; clock, SLVT, fanout and clone checks on the final one |
| `make scan-sim`, `make xsim` | scan shift simulation of the final netlist, four-state reset simulation |
| `make views` | the hand-off views in `build/views/`: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, the SDC of each mode, the clone map and the stage slack table, read back, compared with flat timing and checked |
| `make slack-table` | the stage slack table of the turnaround chain, window 3 and the pixel path (`build/views/sra_slack.rst`) |
| `make cell-classes` | the final cells counted by class, and the hold buffers by endpoint and mode |
| `make early`, `make layout-signoff` | early sign-off on the placed DEF; layout and timing sign-off checks on the routed design |
| `make sim TEST=workload SEED=1` | one bench run in the simulator |
| `make mutant-proof` | proof that the surviving mutant of `s3_carry` equals the field fit unit, with a mutant that the proof must reject |
| `make power-report POWER_RUN=FOLDER` | the power of a sign-off run folder by group, unit and cell class (`build/power/power_report.rst`) |
| `make shift-power` | estimate of the `shift` mode's power at 250 MHz from the scan shift simulation's activity (`build/power/shift_power.rst`) |
| `python3 scripts/enable_groups.py` | the enabled register groups of the RTL by enable, with their power in a sign-off run |
| `make signoff` | rebuilds everything to GDS, runs the design's own checks and the views, then the whole sign-off with its release bars |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is not
committed. `make signoff` from a clean checkout took 65 minutes on R22 (62 on R13), about 18 of them for synthesis, the layout stages, the GDS and the design's own checks and 47 for the sign-off at `-j 4`.

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD (pictures), KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make and Python 3 (standard library
only). The sign-off command is the project's sign-off; the project writes no copy of its checks.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`), the four-state reset and scan shift benches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, ECO, fill, view, check and picture scripts |
| `formal/` | the unit-level proof of a surviving mutant, with its miter and clock gate model |
| `scripts/` | layout check, scan chain tracer, ROM generator, view check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | everything that names a particular tool |
| `runs/` | run table and records |
