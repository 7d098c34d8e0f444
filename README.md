# Gafftopsail-SRA

Gafftopsail-SRA (`sra`) is the strip registration and averaging engine of an eye-tracking retinal OCT
processor. It measures the axial motion of each strip of 16 A-scans against a reference strip, shifts the
strip back with four-tap cubic convolution to 1/32 sample, and adds it, weighted by the quality of the
measurement, into 32-bit partial sums. It is one flat ASAP7 block at 1.5 GHz with sixteen
`fakeram_256x64` macros on an L-shaped outline, built with one lane group.

<img src="runs/img/r37_lost_small.png" width="420" alt="Layout of sra, release 1.4: the L outline with its sixteen macros in blue, the spare cells in dark red, and along the east edge of the west leg the spares that the change took in yellow and green with the new wires in white">

**Status: release 1.4, signed off.** Release 1.4 adds `STATUS[3]` `LOST`, which tells whether the strip last
counted in `STRIPS` left out all four windows, and reads version 3 in `ID` (0x5352_0301). It was made in
metal alone on release 1.3's final database, fill included, from its spare cells: 25 spare gates and one
spare flop took the change, and no cell was added, removed, moved or resized. The figures below come from
commit df17858, the release commit, through run R38, which built release 1.1's database, release 1.2's ECO,
release 1.3's spare cells and then the change from a clean checkout with one `make signoff` command and ended
in `SIGNOFF PASS sra-lost: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults` (103 minutes). Run R37 gave `SIGNOFF PASS sra-lost: 28 passed` on the same layout before, with
`--record`, from a clean checkout of 8e64b3e, whose build steps are those of df17858. R38's final DEF is byte for byte that of R37. Later commits change the documents, the records and one CI dependency (`make lost-xsim`), not the build of the sign-off. The lock
check had nothing to compare in the clones, which have no lock folder beside them, and passed in the project
checkout (`signoff run signoff/sra.toml --only lock`: 3 of 3). [signoff/pending](signoff/pending) is empty.
Release 1.3 stays buildable from commit 1622685, release 1.2 from 708885d, release 1.1 from b59443e and release
1.0 from 1384de6, and their figures are in their records. What is still open is listed in the
[release notes](doc/release_notes.rst).

| target | limit | measured | run |
|---|---|---|---|
| sign-off of the change's configuration with the release bars | SIGNOFF PASS, frozen judged | SIGNOFF PASS sra-lost: 29 passed (frozen, slack, equiv, rtl, goals and record among them) | R38 |
| frozen around the change in metal | ports, pins, pin order, outline and base layers (cells and fill) kept; nothing added, removed, moved or resized; nets rerouted within the goal | frozen 9 of 9 (V7, M8, V8 and M9 unchanged); 0 added, removed, moved and resized; 51 nets rerouted (at most 56) | R37 |
| the change on spare cells alone | mapped onto spare types, nearest unused spares, the new register on a spare `clk` flop on the tree and a chain, proved before routing | 25 spare gates (10 `NAND2x1`, 8 `NOR2x1`, 5 `INVx1`, `OAI22x1`, `XOR2x2`) in 5 clusters and `spare_csr_sdf_1` (chain 10); proof of the changed database against the synthesized netlist, both jobs; 26 spares marked in `sra_spares.csv` | R37 |
| function of release 1.4 | `LOST`, `ID` 0x5352_0301, release 1.2's function | bench 16 of 16; 10 of 10 wrong designs of `LOST` caught; `REJECTS` add proved for every start value, three broken adds rejected; final netlist equal to the synthesized netlist and that to the RTL; sign-off equiv and rtl pass | R37 |
| power at TT on the workload, `QFLOOR` at 0 | <= 95 mW | 86.9 mW (86.9 mW in release 1.3) | R37 |
| clock | 1.5 GHz (0.666667 ns) | setup WNS +2.3 ps in sign-off (+2.1 ps in the change's extracted timing); the new register's path keeps 226.7 ps, the read data 53.7 ps on `lite_clk` | R37 |
| setup and hold in func and shift at SS, FF and TT with OCV, extracted | slack >= 0 | met: sign-off slack 39 of 39 items, setup +2.3 ps, hold +6.7 ps | R37 |
| fit turnaround, constant | <= 37 cycles, 23 at RTL freeze | 23 cycles on every strip of every bench run; the stage slack table sums to 23 | R37 |
| strip period | <= 1,062 cycles (one group) | 1,047 cycles | R37 |
| throughput | >= 20 M A-scans/s | 22.9 M A-scans/s | R37 |
| lane groups | 1 or 2, nearest 86,000 placed cells | 1 (78,463 placed in R4; 104,889 with two) | R3, R4 |
| cells after routing | <= 86,000 | 81,325, as in release 1.3 | R37 |
| outline | 50,395 to 50,396 um2, unchanged | 50,395.6 um2 (245.916 by 204.930 um), the frozen check's outline unchanged | R37 |
| utilization of the L after routing | <= 66.5% | 65.32%, as in release 1.3 | R37 |
| SLVT share of cells | <= 32% | 8.63% | R37 |
| datapath register fanout after cloning | <= 24 loads | 0 registers over, 329 clones in the clone map | R37 |
| clock skew, clk and lite_clk, every corner | 5% of the clk period (33.3 ps) | clk 30.1 ps at SS (23.8 FF, 25.4 TT), lite_clk 13.8 ps at SS; crossing skew at most 19.0 ps | R37 |
| clock slew at the register and macro clock pins, every corner and mode | 60 ps (the design's own limit) | 59.9 ps at SS, 28.1 FF, 38.5 TT, in func and shift; the inputs of trunk buffers and gates reach 82.0 ps at SS, as in release 1.2 (open) | R37 |
| macros clocked through their own gates | every macro | 16 of 16 | R37 |
| static IR drop per rail | <= 3% | VDD 1.79%, VSS 1.31% at 86.9 mW | R37 |
| router DRC, global-route overflow | 0 | router DRC 0 after the change's route; the incremental global route reported no congestion; sign-off routing 6 of 6 | R37 |
| DRC and LVS of the GDS | pass | pass (DRC on the windows that sign-off samples) | R37 |
| bench, coverage, mutants of the patched RTL | pass, 90%, 26 of 30 and 14 of 20 | pass; lines 99.8%, branches 99.8%; mutants 29 of 30 and 17 of 20, release 1.1's four survivors, none drawn in the new logic | R37 |
| locked bench on release 1.1's design | pass | lock 3 of 3 in the project checkout; lock, design and bench on release 1.1's design pass in `make ci` | CI |
| scan shift through every chain, then leave test mode | pass | 16 of 16 chains, `spare_csr_sdf_1` in chain 10 | R37 |
| four-state reset simulation | no control output unknown | pass, from a functional start and from test mode, on the patched RTL | R37 |
| gate-level simulation | pass | 24 of 24 runs from four starts, synthesized and final netlists | R37 |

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

## Release 1.2: the quality floor ECO

Release 1.1's RTL, scripts and flow stay as they are, so `make eco` still builds its routed database. The
ECO lives in `eco/`. `eco/qfloor.patch` changes the RTL, the formal scripts, the model and the bench and adds
the case `floors`, and make applies it to a copy of the project in `build/qfloor`, which synthesizes the
patched RTL. `make qfloor` then patches release 1.1's routed database before fill in two passes
(`eco/qfloor.tcl`, `eco/qfloor_repair.tcl`): the functional patch of `eco/netlist_patch.py`, placement of the
new cells with every base cell locked, clock hookup, scan stitching, repair, the clock trim and routing of
the changed nets, then a repair on the extracted wires. The copy's own make fills, streams, extracts,
checks and writes the views from the ECO's database, and its sign-off configuration,
`signoff/sra_qfloor.toml`, judges the frozen base with the table that `make qfloor-frozen-table` generates.
The run record of R23 to R30 gives the trials and figures.

## Release 1.3: spare cells

Release 1.2's scripts stay as they are, so `make qfloor` still builds its ECO database. `make spares` works in
a copy of its own, `build/spares`, patched as release 1.2's, on release 1.2's ECO database before fill, in two
passes (`eco/spares.tcl`, `eco/spares_repair.tcl`): clusters of spare cells on free sites with every base cell
locked, found by querying the floorplan and the netlist; every spare input tied low; each spare flop hung on a
leaf of its clock's ungated tree that keeps the rules of review rows SP-1 and SP-2 with its load, and stitched
into a scan chain; the changed nets routed; then the rules checked again on the extracted wires, hold repaired
on the new scan links alone, and every added buffer checked to stand on a net that the change created or
altered. The copy's own make fills, streams, extracts, checks and writes the views from the stage's database;
`make spares-check` checks the spares on the final layout and writes the hand-off list `sra_spares.csv`, and
`signoff/sra_spares.toml` judges the frozen base with the table that `make spares-frozen-table` generates.
The specification's Spare cells section and the run record of R31 to R35 give the rules and figures.

## Release 1.4: the lost-strip flag in metal

Release 1.3's scripts stay as they are, so `make spares-final` still builds its final database. `eco/lost.patch`
changes the RTL, the model and the bench, and make applies it after release 1.2's patch to a copy in
`build/lost`, which synthesizes the patched RTL. `make lost-change` matches that netlist with release 1.3's
final database, writes the change as a small module of the terms in `eco/lost_terms.sv` over the registers
that they read, synthesizes it onto the spare masters alone, assigns each mapped cell to the nearest unused
spare of its master and the new register to a spare `clk` flop on the tree and a chain, and proves the
changed database equal to the synthesized netlist. `make lost` makes the edits on the database and routes
the nets that they cut, joined or created, and the copy's own make writes GDS, extraction, checks and views
from it. `signoff/sra_lost.toml` judges the change against release 1.3's final DEF. The ECO notes in
[eco/README.rst](eco/README.rst) and the run record of R36 to R38 give the steps and figures.

## Documents

- [Specification](doc/spec.rst): the plan, with the arithmetic, strip sequencing, clocks, resets,
  implementation and floorplan.
- [Interface](doc/interface.rst): ports, stream formats, register map, resets, and the outcome where requests meet.
- [Integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).
- [Release notes](doc/release_notes.rst): the content of each release, its known limits and open items.
- [Tools](tools/README.rst): which tool runs each step, with versions.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. For release 1.1's database it runs the lock and the
locked bench on release 1.1's design, the proof of a surviving mutant, the model's self-test, the four-state
reset simulation, synthesis and its equivalence proof, the floorplan and placement at full size, the early
sign-off run on the placed design, the layout check and the flow through the routed repair to GDS. For
release 1.2's ECO it runs the patched copy's synthesis and its equivalence proof, the model's self-test, the
four-state reset simulation and the mutant proof of the patched RTL, the sign-off's design, bench, mutant
and coverage checks on the patched bench, and the ECO stage. For release 1.3 it runs the spare cells' copy's
synthesis, the spare cell stage on the ECO's database, fill and GDS of the stage's database, the scan shift
simulation, the final checks, the proof of the final netlist against the patched RTL, the hand-off views,
the spare check and its test, and the sign-off's layout, timing and frozen checks on the spare cells'
layout. For release 1.4 it runs the change's copy's synthesis, model self-test and four-state reset
simulation, the `REJECTS` proof, the sign-off's design, bench, mutant and coverage checks on its bench, the
bench against wrong designs of `LOST`, the mapping and its proof, the change on the database, fill and GDS,
the proof's test on a wrong change, the spare list, the scan shift simulation, the final checks, the proof
of the final netlist, the views and the sign-off's layout, timing and frozen checks on the change's layout.
It prints `N passed, N failed`.

The steps run in three tracks side by side: the bench checks with the mutant proofs, the layout flow with
the ECO, the spare cells, the change in metal and their layout sign-offs, and the proofs, checks and views
beside the flow. A step starts once the
steps whose results it reads have passed, and a step whose inputs failed is counted as failed without
running. Each step writes its own log in `build/ci/`, which `make ci` prints when the step ends, and a table
of every step's result and time closes the run.

| command | result |
|---|---|
| `make model` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make equiv`, `make equiv-final` | `build/synth/sra.v` and its proof against the RTL; the proof of `build/flow/final.v` against the RTL |
| `make floorplan place cts route eco final` | `build/flow/`: one database, DEF and report set per stage, then `final.def`, `final.v`, `final.spef`, `final.gds` |
| `make pictures` | floorplan, placement, final layout and congestion map pictures in `build/flow/` |
| `make check`, `make final-checks` | layout and scan checks on the placed design; clock, SLVT, fanout and clone checks on the final one |
| `make clock-slew` | the slew at every pin of both clock trees, in each mode and at each corner, against 60 ps (`build/flow/reports/clock_slew.rpt`) |
| `make scan-sim`, `make xsim` | scan shift simulation of the final netlist, four-state reset simulation |
| `make views` | the hand-off views in `build/views/`: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, the SDC of each mode, the clone map and the stage slack table, read back, compared with flat timing and checked |
| `make slack-table` | the stage slack table of the turnaround chain, window 3 and the pixel path (`build/views/sra_slack.rst`) |
| `make cell-classes` | the final cells counted by class, and the hold buffers by endpoint and mode |
| `make early`, `make layout-signoff` | early sign-off on the placed DEF; layout and timing sign-off checks on the routed design |
| `make sim TEST=workload SEED=1` | one bench run in the simulator |
| `make mutant-proof` | proof that the surviving mutant of `s3_carry` equals the field fit unit, and that the surviving mutant that keeps column 0 of `pending_anchor0` through a reset equals it under the block's order of windows and strip start and not without that order; each with a mutant that the proof must reject |
| `make power-report POWER_RUN=FOLDER` | the power of a sign-off run folder by group, unit and cell class (`build/power/power_report.rst`) |
| `make shift-power` | estimate of the `shift` mode's power at 250 MHz from the scan shift simulation's activity (`build/power/shift_power.rst`) |
| `python3 scripts/enable_groups.py` | the enabled register groups of the RTL by enable, with their power in a sign-off run |
| `make qfloor-synth`, `make qfloor` | the patched copy in `build/qfloor` and its synthesis; the ECO stage on release 1.1's routed database (`build/qfloor/build/flow/`) |
| `make qfloor-final`, `make qfloor-final-checks`, `make qfloor-scan-sim`, `make qfloor-equiv-final`, `make qfloor-views` | fill, GDS and the design's own checks and views on the ECO's database |
| `make qfloor-bench`, `make qfloor-layout-signoff` | the sign-off's bench, mutant and coverage checks on the patched copy; its layout, timing and frozen checks on the ECO's layout |
| `make qfloor-frozen-table`, `make qfloor-pictures` | the frozen table of the ECO's sign-off (`signoff/sra_qfloor_frozen.toml`, generated); pictures of the added cells |
| `make spares`, `make spares-final`, `make spares-final-checks`, `make spares-scan-sim`, `make spares-equiv-final`, `make spares-views` | the spare cell stage on release 1.2's ECO database (`build/spares/build/flow/`), fill, GDS and the design's own checks and views on its database |
| `make spares-check`, `make spares-check-test` | the spare cells on the final layout and their hand-off list (`build/spares/build/views/sra_spares.csv`); the same check with a 20 ps slew limit and the added-buffer check with a buffer on an untouched net, each of which must fail |
| `make spares-layout-signoff`, `make spares-frozen-table`, `make spares-pictures` | the sign-off's layout, timing and frozen checks on the spare cells' layout; the frozen table of its sign-off (`signoff/sra_spares_frozen.toml`, generated); pictures of the clusters |
| `make lost-synth`, `make lost-change`, `make lost`, `make lost-final` | the copy of release 1.4 in `build/lost` and its synthesis; the mapping onto the spare cells with its proof (`build/lost/build/flow/change/`); the change on release 1.3's final database; GDS and extraction of the changed database |
| `make lost-final-checks`, `make lost-scan-sim`, `make lost-equiv-final`, `make lost-views`, `make lost-spares-list` | the design's own checks and views on the changed database; the proof of its final netlist in two links; the spare list with the taken spares marked |
| `make lost-bench`, `make lost-bench-test`, `make lost-rejects-proof`, `make lost-change-test` | the sign-off's bench, mutant and coverage checks on the copy; the `tlast` run against ten wrong designs of `LOST`; the `REJECTS` proof with three broken adds; the proof of the changed database on a wrong change, which must fail |
| `make lost-layout-signoff`, `make lost-pictures` | the sign-off's layout, timing and frozen checks on the change's layout; pictures of the change |
| `make signoff` | rebuilds release 1.1's database, release 1.2's ECO, the spare cells and the change, runs the design's own checks, the views and the change's checks on the changed database, then its whole sign-off with its release bars |
| `make spares-signoff` | the same for release 1.3's spare cells and `signoff/sra_spares.toml` |
| `make qfloor-signoff` | the same for release 1.2's ECO database and `signoff/sra_qfloor.toml` |
| `make signoff-base` | the same for release 1.1's database and `signoff/sra.toml` |

Each stage reruns only when the content of its inputs changes. `build/` holds every result and is not
committed. `make signoff` from a clean checkout took 106 minutes on R37 (83 on R35 for release 1.3, 67 on R30
for release 1.2, 65 on R22 for release 1.1).

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD (pictures), KLayout,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, GNU make, git, patch, rsync, Python 3
(standard library only) and the Tcl shell with tcllib's json package. The sign-off command is the project's sign-off; the project writes no copy of its checks.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/files.f` |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`), the four-state reset and scan shift benches |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing, routed repair, fill, view, check and picture scripts |
| `eco/` | the quality floor ECO of release 1.2 (the patch, the functional patch tool, the ECO stage scripts), the spare cell stage of release 1.3 (its scripts, check, frozen table generator and picture) and the change in metal of release 1.4 (its patch, terms, mapping, routing, proofs and tests), with their make includes |
| `formal/` | the unit-level proofs of surviving mutants, with their miters and clock gate model, and the proof of the `REJECTS` add with its broken adds |
| `scripts/` | layout check, scan chain tracer, ROM generator, view check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `tools/` | everything that names a particular tool |
| `runs/` | run table and records |
