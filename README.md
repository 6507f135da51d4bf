# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 for 900 MHz at the slow corner.

![Placed design, run place_03](doc/images/placed.png)

The picture shows the placed design of run `place_03`: the two macro rows with their data pins facing the spines, the control store in the northwest column, and the logic in the middle band.

**Status: not signed off.** The design is placed at full size on its floorplan. Clock tree, routing, GDS and the whole sign-off run are the next work.

## Targets

| target | specification | measured | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | WNS +25.6 ps, ideal clocks | run `place_03` (commit b35c416) |
| hclk | 300 MHz, asynchronous | met with core_clk, ideal clocks | run `place_03` |
| scan shift | 100 MHz, 16 chains | 16 chains stitched: 15 of 587 or 588 flops on core_clk, one of 337 on hclk; shift timing not run | run `place_03` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB | constraints pass the early sign-off (sdc, constrained, exceptions) | run `place_03` |
| core_clk insertion delay | at most 350 ps | not yet built | |
| core_clk skew | at most 80 ps | not yet built | |
| outline | 1.25:1, 48% starting utilization | 280.80 x 224.64 um core, 47.97% | run `place_03` |
| signal layers | M1 to M7, M8 and M9 for power | set in the flow; not yet routed | |
| static IR drop | at most 3% per rail | not yet run | |
| SLVT share | at most 25% of instances | 7.4% after placement repair | run `place_03` |
| size | about 50,000 cells, 18 macros | 39,725 cells after placement, before clock tree and hold repair | run `place_03`, `runs/lanes.rst` |
| throughput | 0.9 SIMD operations per cycle on a streaming real FIR | 0.9697 | sign-off bench run `test=workload` (commit 64a4aff) |
| load-to-use | at most 5 cycles | 3 cycles | by design; bench run `test=hazards` checks issue timing against the model |
| manufacturability rules | clock layers, padding, reserved M6/M7 bands | padding and bands applied in the flow; rule script on a routed database not yet run | |

## Using it

The project needs the installed `signoff` command (the sign-off), the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the sign-off bench with mutants, the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, and the early sign-off |
| `make place` | synthesis, floorplan, scan swap, global placement, stitching and placement repair |
| `python3 model/gen_cases.py` | rewrites the test cases under `tests/cases/` from the reference model |
| `signoff run signoff/rawang_dsp.toml --only lock,design,bench` | the testbench on the RTL, as the sign-off runs it |

## Contents

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (the specification: units, pipeline, floorplan, clocking, power, test), `interface.rst` (ports, registers, control words, outcomes), `design_review.rst` |
| `rtl/` | the RTL, one module per file, top `rawang_dsp` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model, the control-word assembler and the case generator |
| `tests/` | generated cases (`tests/cases/`) and unit benches (`tests/unit/`) |
| `constraints/` | the flow's SDC and the sign-off modes `func` and `shift` |
| `flow/` | the layout stages |
| `tools/` | everything that names the tools: synthesis script, equivalence script, make include |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the runs table and a record of each run that decided something |
