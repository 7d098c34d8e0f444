# Gafftopsail-SRA

Gafftopsail-SRA (`sra`) is the strip registration and averaging engine of an eye-tracking retinal OCT
processor. It measures the axial motion of each strip of 16 A-scans against a reference strip, shifts the
strip back with four-tap cubic convolution to 1/32 sample, and adds it, weighted by the quality of the
measurement, into 32-bit partial sums. It is one flat ASAP7 block at 1.5 GHz with sixteen
`fakeram_256x64` macros on an L-shaped outline, built with one lane group.

<img src="runs/img/r8_final_small.png" width="420" alt="Routed layout of sra: the L outline, the live bank row across the notch corner and the two reference stacks">

**Status:** signed off. Run R9, `make signoff` as one command in a clean checkout, rebuilt the block from
the RTL to GDS at full size, passed the design's own checks and ended its whole sign-off run in SIGNOFF
PASS. Its figures equal those of R8, the first run signed off. RTL freeze is declared below. Open items stand
in [signoff/pending](signoff/pending) and in the records of R8 and R9.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.5 GHz (0.666667 ns) | setup WNS +11.8 ps in sign-off (+6.6 ps in the flow's final report) | R8, R9 |
| setup and hold in func and shift at SS, FF and TT with OCV, extracted | slack >= 0 | met: sign-off slack 39 of 39 items, setup +11.8 ps, hold +9.9 ps | R8, R9 |
| fit turnaround, constant | <= 37 cycles | 23 cycles on every strip of every bench run | bench |
| strip period | <= 1,062 cycles (one group) | 1,047 cycles | bench |
| throughput | >= 20 M A-scans/s | 22.9 M A-scans/s | bench |
| lane groups | 1 or 2, nearest 86,000 placed cells | 1 (78,463 placed; 104,889 with two) | R3, R4 |
| utilization of the L at the floorplan | 63% | 63.00% (68.49% of the L after routing) | R8 |
| SLVT share of cells | <= 32% | 7.62% | R8 |
| datapath register fanout after cloning | <= 24 loads | 0 registers over, 719 clones in the clone map | R8 |
| clock skew, clk and lite_clk, every corner | 5% of the clk period (33.3 ps) | clk 32.8 ps at SS, lite_clk 13.5 ps; crossing skew at most 15.7 ps | R8, R9 |
| static IR drop per rail | <= 3% | VDD 1.81%, VSS 2.26% at 144 mW | R8, R9 |
| router DRC, global-route overflow | 0 | 0 and 0 | R8 |
| DRC and LVS of the GDS | pass | pass (DRC on 105 of 525 windows, as sign-off samples them) | R8 |
| bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass; lines 99.8%, branches 99.7%; mutants 29 of 30 and 18 of 20; of the three survivors one is proved equivalent at the unit level (`make mutant-proof`) and two are argued equivalent in the records of R8 and R9 | R9 |
| equivalence | proved | synthesized and final netlists with the RTL (equivalence checker, `make equiv`, `make equiv-final`); final with synthesized and the RTL (sign-off) | R8 |
| scan shift through every chain, then leave test mode | pass | 16 of 16 chains (19,976 flops with the clones), in reset after test mode | R8 netlist |
| four-state reset simulation | no control output unknown | pass, from a functional start and from test mode | CI |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed; 29 with the record check in R9) | R8, R9 |

Open items stand in [signoff/pending](signoff/pending); the runs and their records are in [runs/](runs/README.rst).

## RTL freeze

The RTL is frozen at commit 0508784, the RTL of every run from R4 on. From here an RTL change needs a reason
from a report, a review or a failing test. The freeze fixes the outline that the specification's 63%
utilization of the L gives on the netlist as placed with scan flops:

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
step's result and time closes the run. From a clean checkout `.ci/run` takes about 36 minutes, against 64
with the steps in sequence. The layout sign-off takes 27 of them, most of it in its constraint audits
([CI time with the steps side by side](runs/ci_time.rst)).

| command | result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make equiv`, `make equiv-final` | `build/synth/sra.v` and its proof against the RTL; the proof of `build/flow/final.v` against the RTL |
| `make floorplan place cts route eco final` | `build/flow/`: one database, DEF and report set per stage, then `final.def`, `final.v`, `final.spef`, `final.gds` |
| `make pictures` | floorplan, placement, final layout and congestion map pictures in `build/flow/` |
| `make check`, `make final-checks` | layout and scan checks on the placed design; clock, SLVT, fanout and clone checks on the final one |
| `make scan-sim`, `make xsim` | scan shift simulation of the final netlist, four-state reset simulation |
| `make views` | the hand-off views in `build/views/`: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS and the SDC of each mode, read back and checked |
| `make early`, `make layout-signoff` | early sign-off on the placed DEF; layout and timing sign-off checks on the routed design |
| `make sim TEST=workload SEED=1` | one bench run in the simulator |
| `make mutant-proof` | proof that the surviving mutant of `s3_carry` equals the field fit unit, with a mutant that the proof must reject |
| `make signoff` | rebuilds everything to GDS, runs the design's own checks, then the whole sign-off |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is not
committed. A whole sign-off run took 94 minutes with `-j 4` on R6 and 114 on R8, with about 17 GB of the machine's memory in use.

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
