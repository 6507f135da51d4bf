# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 for 900 MHz at the slow corner.

![Layout of release 1.2, run eco_05, with the ECO's new cells marked](doc/images/eco_1.2.png)

The picture, made by `make eco12-picture` from the layout of run `eco_05`, shows the 18 SRAMs by word slice (S) and bank (B), with the control store in the northwest column, the standard cells as a density shading, the `core_clk` tree above the leaf buffers, and in green the 56 cells that the release 1.2 ECO added. The release 1.1 picture of run `eco_03` is `doc/images/eco_1.1.png`, and the release 1.0 picture of run `route_15` is `doc/images/floorplan.png`.

STATUS_BLOCK

## Targets

TARGETS_BLOCK

## What is open

OPEN_BLOCK

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the unit benches, the sign-off bench with coverage and mutants, the same of the release 1.2 patches on the copy that holds the 1.1 patches too (`eco12-function`), the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make signoff` | rebuilds the release 1.0 layout, the release 1.1 ECO on it and the release 1.2 ECO on that to GDS, and runs the whole sign-off and the project's own checks on each (`signoff-base`, `signoff-eco`, `signoff-eco12`), each sign-off beside the layouts still building (`scripts/signoff_releases.sh`); `SIGNOFF_FLAGS=--record` on a layout's first run, `SIGNOFF_FLAGS_ECO12` for release 1.2 alone |
| `make eco-gds` | the release 1.1 ECO alone: patches, synthesis, cone transfer, placement, route, clear, repair, fill and GDS on the routed release 1.0 database (`doc/eco_1.1.rst`) |
| `make eco12-gds` | the release 1.2 ECO alone: patches, synthesis, point search, equivalence before placement, placement, route, clear, repair, fill and GDS on the routed release 1.1 database (`doc/eco_1.2.rst`) |
| `make eco-function`, `make eco12-function` | the patched model tests and the sign-off's bench, coverage and mutants of the 1.1 or the 1.2 configuration |
| `make eco12-decode-mutants` | the 1.2 bench on four hand mutants of the new write decode, each of which must fail it |
| `make unit` | the unit benches of the sequencer, datapath, row slices and host interface (`tests/unit/`) |
| `make handoff` | the hand-off views of release 1.2: GDS, LEF abstract, Liberty of both modes at SS and FF, netlist, SPEF, SDC and the pin order, with the checks of the abstract, the models and the GDS, and the comparison of the abstract and pin order with release 1.0's (`doc/handoff.rst`) |
| `make timing-record` | the worst paths at SS and FF, the hold buffers by class and the insertion of the routed layout, for the run records |
| `make eco12-picture`, `make eco-picture` | the picture above, and the release 1.1 layout with its ECO's cells marked |
| `make readme-picture` | the release 1.0 floorplan picture, from any DEF (`PICTURE_DEF`) |
| `python3 model/gen_cases.py` | rewrites the test cases under `tests/cases/` from the reference model |

## Contents

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (the specification: units, pipeline, floorplan, clocking, power, test), `interface.rst` (ports, registers, control words, outcomes), `design_review.rst`, `integration.rst`, `checks.rst`, `handoff.rst`, `eco_1.1.rst` and `eco_1.2.rst` (the ECO plans), `release_1.0.rst`, `release_1.1.rst`, `release_1.2.rst` |
| `rtl/` | the RTL, one module per file, top `rawang_dsp` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model, the control-word assembler and the case generator |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`) and the checks' bad inputs |
| `constraints/` | the flow's SDC and the sign-off modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS and hand-off |
| `eco/` | the release 1.1 patches of the RTL, model, cases and testbench, and the ECO's layout stages |
| `eco12/` | the release 1.2 patches, applied on top of the 1.1 patches, its make include and the counterexamples that its point search keeps |
| `scripts/` | the project's own checks and small flow helpers |
| `tools/` | everything that names the tools: synthesis script, equivalence and simulation scripts, make include |
| `signoff/` | the sign-off configurations of release 1.0 and of the two ECOs, their shared part, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
