# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 for 900 MHz at the slow corner.

![Routed design, run route_12](doc/images/routed.png)

The picture, made by `make readme-image`, shows the routed design of run `route_12`: two macro rows with their data pins facing the spines, the control store in the northwest column, and the logic and clock tree in the middle band.

**Status: signed off.** The whole sign-off run `signoff_04` passed on `route_12`, the layout that the committed flow builds from commit 8dd3400 (`SIGNOFF PASS rawang_dsp: 29 passed`, `runs/signoff_04.rst`). The pending list is empty. The RTL was frozen at commit bae7831 and changed once since, at commit 6d14279, for design review R20 (`doc/plan.rst`). The project's own checks (scan shift through all 16 chains of `final.v`, the manufacturability rules and the clock tree) pass on the same layout (`doc/checks.rst`), and `make handoff` writes the hand-off views from it.

## Targets

Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. Sign-off figures are from `signoff_04` on `route_12`.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | +33.6 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +7.1 ps worst slack (FF) | sign-off `slack` |
| hclk | 300 MHz, asynchronous | met in both modes at SS, TT and FF | sign-off `slack` |
| scan shift | 100 MHz, 16 chains | setup +726.9 ps; 16 chains of 337 to 593 flops shift correctly | sign-off `slack`, `make check-scan` on `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 26.1 ps | sign-off `slack`, `clocks` |
| core_clk insertion delay | at most 350 ps | 337.6 ps latest sink with macro pins (mean 290.4 ps at the registers) | `make check-clock` on `route_12`, sign-off `clocks` |
| core_clk skew | at most 80 ps | 71.5 ps with macro pins (55.4 ps at the registers) | `make check-clock` on `route_12`, sign-off `clocks` |
| clock slew | at most 60 ps | 55.5 ps | sign-off `clocks` |
| outline | 1.25:1, 48% starting utilization | core 280.80 x 224.64 um, 48.0% at the floorplan, fixed at RTL freeze | `place_03`, `doc/plan.rst` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | sign-off `routing` |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV), estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 9.3% | `make check-clock` on `route_12` |
| size | about 50,000 cells, 18 macros | 48,680 cells, 36,871 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| load-to-use | at most 5 cycles | 3 cycles | bench run `test=hazards` against the model |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` on `route_12` |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |

`runs/signoff_04.rst`, `runs/signoff_03.rst` and `runs/route_12.rst` have the report lines and the changes from the runs before.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the unit benches, the sign-off bench with coverage and mutants, the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off and the project's own checks |
| `make unit` | the unit benches of the sequencer, datapath, row slices and host interface (`tests/unit/`) |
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
