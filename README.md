# Gafftopsail-SRA

Gafftopsail-SRA (`sra`) is the strip registration and averaging engine of an eye-tracking retinal OCT
processor. It measures the axial motion of each strip of 16 A-scans against a reference strip, shifts the
strip back with four-tap cubic convolution to 1/32 sample, and adds it, weighted by the quality of the
measurement, into 32-bit partial sums. It is one flat ASAP7 block at 1.5 GHz with sixteen
`fakeram_256x64` macros on an L-shaped outline, built with one lane group.

<img src="runs/img/r4_floorplan.png" width="420" alt="Floorplan of sra: the L outline, the live bank row across the notch corner and the two reference stacks">

**Status:** placed at full size (run R4 of commit 03087b7). Not signed off: no clock tree, routing, GDS or
whole sign-off run exists yet, and the figures below are from the placed design with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.5 GHz (0.666667 ns) | setup WNS +32.8 ps, TNS 0 at SS, placed, ideal clocks | R4 |
| setup and hold at SS and FF with OCV, routed | slack >= 0 | not run (no clock tree or routing yet) | |
| fit turnaround, constant | <= 37 cycles | 23 cycles on every strip of every bench run | R4, bench |
| strip period | <= 1,062 cycles (one group) | 1,047 cycles | R4, bench |
| throughput | >= 20 M A-scans/s | 22.9 M A-scans/s | R4, bench |
| lane groups | 1 or 2, nearest 86,000 placed cells | 1 (78,463 placed; 104,889 with two) | R3, R4 |
| utilization of the L at the floorplan | 63% | 63.00% | R4 |
| SLVT share of cells | <= 32% | about 6% placed | R4 |
| datapath register fanout after cloning | <= 24 loads | not met: 21 broadcast registers buffered, not cloned | R4 |
| static IR drop per rail | <= 3% | not run | |
| bench, mutants | pass, 26 of 30 and 14 of 20 | bench 12 of 12; mutants 26 of 30 and 18 of 20 | 54c36c7 |
| equivalence of the synthesized netlist with the RTL | proved | proved | R4 |
| scan shift through every chain, then leave test mode | pass | 16 of 16 chains (19,335 flops), in reset after test mode | R4 netlist |
| four-state reset simulation | no control output unknown | pass, from a functional start and from test mode | 9e3a803 |

Open items stand in [signoff/pending](signoff/pending); the runs and their records are in [runs/](runs/README.rst).

## Documents

- [Specification](doc/spec.rst): the plan, with the arithmetic, strip sequencing, clocks, resets,
  implementation and floorplan.
- [Interface](doc/interface.rst): ports, stream formats, register map, resets, and the outcome where requests meet.
- [Integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
- [Tools](tools/README.rst): which tool runs each step, with versions.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench
and mutant checks, the model's self-test, synthesis, the equivalence proof, the floorplan and placement at
full size, the four-state reset and scan shift simulations, the early sign-off run on the placed design
and the layout check, and prints
`N passed, N failed`.

| command | result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make equiv` | `build/synth/sra.v` and its proof against the RTL |
| `make floorplan place pictures` | `build/flow/1_floorplan.def`, `2_place.def`, reports and pictures |
| `make early`, `make check` | early sign-off on the placed DEF, layout and scan targets |
| `make sim TEST=workload SEED=1` | one bench run in the simulator |
| `make signoff` | the whole sign-off (needs a routed design, not yet built) |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is not
committed.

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
| `flow/` | floorplan, pins, power grid, scan, placement and picture scripts |
| `scripts/` | layout check, scan chain tracer, ROM generator |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | everything that names a particular tool |
| `runs/` | run table and records |
