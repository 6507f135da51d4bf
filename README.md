# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 for 900 MHz at the slow corner.

![Floorplan of run route_15](doc/images/floorplan.png)

The picture, made by `make readme-picture` from the routed layout of run `route_15`, shows the 18 SRAMs by word slice (S) and bank (B), with the control store in the northwest column, the standard cells as a density shading, and the `core_clk` tree above the leaf buffers: the hand-built trunk from the southwest pin along the middle band to eight taps, and the trees below them. Signal routing is left out.

**Status: release 1.0, signed off.** The layout is `route_15`, which the committed flow builds from commit 367a8f4 onwards. The whole sign-off `signoff_06` passed on it (`SIGNOFF PASS rawang_dsp: 28 passed`, `runs/signoff_06.rst`), and `make signoff` and `make handoff`, run once from a clean checkout of the release commit aa30555, rebuilt the same layout and gave `SIGNOFF PASS rawang_dsp: 28 passed` with the same figures and every project and hand-off check passing (`runs/release_1.0.rst`). The pending list is empty. The RTL was frozen at commit bae7831 and changed once since, at commit 6d14279, for design review R20 (`doc/plan.rst`). The project's own checks (scan shift through all 16 chains of `final.v`, four-state reset, the manufacturability rules, the clock tree with the SRAM pins, the floorplan and the SLVT share) pass on the same layout (`doc/checks.rst`), and `make handoff` writes the hand-off views from it and checks them (`doc/handoff.rst`). `doc/release_1.0.rst` lists what is delivered and what is open.

## Targets

Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. Sign-off figures are from `signoff_06` on `route_15`; the project's own checks ran on the same layout.

| target | specification | measured | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | +70.6 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +7.9 ps worst slack (FF) | sign-off `slack` |
| hclk | 300 MHz, asynchronous | met in both modes at SS, TT and FF | sign-off `slack` |
| scan shift | 100 MHz, 16 chains | setup +751.1 ps; 16 chains of 337 to 593 flops shift correctly | sign-off `slack`, `make check-scan` on `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 22.6 ps | sign-off `slack`, `clocks` |
| core_clk insertion delay | at most 350 ps | 337.0 ps latest sink with the SRAM pins (mean 299.2 ps at the registers) | `make check-clock`, sign-off `clocks` |
| core_clk skew | at most 80 ps (plan target 60 ps) | 43.6 ps at the registers; 72.0 ps with the SRAM pins, which are clocked 37 ps early on purpose | sign-off `clocks`, `make check-clock`, `runs/route_15.rst` |
| clock slew | at most 60 ps | 37.7 ps | sign-off `clocks` |
| outline | 1.25:1, 48% starting utilization; die at most 64,298 um2 | die 283.50 x 226.80 um (1.250, 64,297.8 um2), core 280.80 x 224.64 um, 48.0% at the floorplan | `make check-floorplan`, sign-off `goals` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | sign-off `routing` |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV), estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 9.8% | `make check-clock` |
| size | about 50,000 cells, 18 macros | 44,874 cells, 36,871 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| load-to-use | at most 5 cycles | 3 cycles | bench run `test=hazards` against the model |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |
| coverage, mutants | | 98.9% of lines, 98.5% of branches; 30 of 30 mutants caught | sign-off `coverage`, `mutants` |

`runs/signoff_06.rst` and `runs/route_15.rst` have the report lines, the worst paths and the changes from the runs before.

## What is open

- The `core_clk` spread with the SRAM clock pins is 72.0 ps, inside the 80 ps limit and 12 ps over the plan's 60 ps target, because the SRAMs are clocked 37 ps early as useful skew; clocking them with the registers would cost about 700 hold buffers (`runs/route_15.rst`).
- The timing models are up to 17.6 ps pessimistic on the AHB inputs against flat timing in OpenSTA, because the router's timer and OpenSTA differ on those nets; the cause is not found (`doc/handoff.rst`).
- Known gaps of the bench are listed in `tests/cases/README.rst`, among them a design that lowers `s_axis_tready` one edge early at a reset.
- Equivalence leaves 160 multiplier product bits to random simulation, and the SRAM layouts must come from the SoC (`doc/release_1.0.rst`).

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the unit benches, the sign-off bench with coverage and mutants, the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make signoff` | rebuilds the layout to GDS and runs the whole sign-off and the project's own checks |
| `make unit` | the unit benches of the sequencer, datapath, row slices and host interface (`tests/unit/`) |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty of both modes at SS and FF, netlist, SPEF, SDC and the pin order, with the checks of the abstract, the models and the GDS (`doc/handoff.rst`) |
| `make timing-record` | the worst paths at SS and FF, the hold buffers by class and the insertion of the routed layout, for the run records |
| `make readme-picture` | the floorplan picture above, from any DEF (`PICTURE_DEF`) |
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
