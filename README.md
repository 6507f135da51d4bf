# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 for 900 MHz at the slow corner.

![Routed design, run route_11](doc/images/routed.png)

The picture, made by `make readme-image`, shows the routed design of run `route_11`: two macro rows with their data pins facing the spines, the control store in the northwest column, and the logic and clock tree in the middle band.

**Status: not signed off.** The committed flow (run `route_11`) builds the design to GDS. Whole sign-off runs have judged the two layouts before it: `signoff_01` on `route_06`, and `signoff_02`, with `--record`, on `route_10`. Both passed timing in both modes at SS, TT and FF, clocks, DRC, LVS and IR drop. `signoff_02` missed only the one router marker that `route_11` clears, and its own record row (`runs/signoff_02.rst`). On `route_11` only `slack`, `clocks` and `electrical` have run, and all three passed. The router check and the project's rule script are clean there. Its whole run is the next work. The open items stand in `signoff/pending`. The RTL is frozen at commit bae7831 (see `doc/plan.rst`).

## Targets

Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. `route_11` is the layout of commit 93d122f.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | +40.0 ps worst slack, both modes | sign-off `slack` on `route_11` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +6.6 ps worst slack | sign-off `slack` on `route_11` |
| hclk | 300 MHz, asynchronous | met in both modes at SS, TT and FF | sign-off `slack` on `route_11` |
| scan shift | 100 MHz, 16 chains | setup +805 ps; 16 chains shift correctly (15 of 592 or 593 flops on core_clk, one of 337 on hclk) | sign-off `slack` on `route_11`, `make check-scan` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 15.4 ps | sign-off `slack`, `clocks` on `route_11` |
| core_clk insertion delay | at most 350 ps | 327.8 ps latest sink with macro pins (mean 294.6 ps) | project clock check and sign-off `clocks` on `route_11` |
| core_clk skew | at most 80 ps | 59.0 ps with macro pins (36.0 ps at the registers) | project clock check and sign-off `clocks` on `route_11` |
| outline | 1.25:1, 48% starting utilization | core 280.80 x 224.64 um, 48.0% at the floorplan, fixed at RTL freeze | `place_03`, `doc/plan.rst` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | `signoff_01`, `signoff_02` |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV), estimate | `signoff_01`, `signoff_02` |
| SLVT share | at most 25% of instances | 9.8% | `route_10`, project clock check |
| size | about 50,000 cells, 18 macros | 47,843 cells, 36,840 synthesized | `route_11`, `runs/lanes.rst` |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| load-to-use | at most 5 cycles | 3 cycles | bench run `test=hazards` against the model |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` on `route_11` |
| DRC, LVS | no class of error beyond a stock block's | passed | `signoff_01`, `signoff_02` |

`runs/signoff_01.rst`, `runs/signoff_02.rst` and `runs/route_11.rst` have the report lines and the changes between the runs.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the sign-off bench with coverage and mutants, the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC and the pin order (`doc/handoff.rst`) |
| `python3 model/gen_cases.py` | rewrites the test cases under `tests/cases/` from the reference model |

## Contents

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (the specification: units, pipeline, floorplan, clocking, power, test), `interface.rst` (ports, registers, control words, outcomes), `design_review.rst`, `integration.rst`, `checks.rst`, `handoff.rst` |
| `rtl/` | the RTL, one module per file, top `rawang_dsp` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model, the control-word assembler and the case generator |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`) and the checks' bad inputs |
| `constraints/` | the flow's SDC and the sign-off modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS and hand-off |
| `scripts/` | the project's own checks and small flow helpers |
| `tools/` | everything that names the tools: synthesis script, equivalence and simulation scripts, make include |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
