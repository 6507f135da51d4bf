# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 for 900 MHz at the slow corner.

![Layout of release 1.1, run eco_03, with the ECO's new cells marked](doc/images/eco_1.1.png)

The picture, made by `make eco-picture` from the layout of run `eco_03`, shows the 18 SRAMs by word slice (S) and bank (B), with the control store in the northwest column, the standard cells as a density shading, the `core_clk` tree above the leaf buffers, and in green the 269 cells that the release 1.1 ECO added. The release 1.0 picture of run `route_15`, without the marks, is `doc/images/floorplan.png` (`make readme-picture`).

**Status: release 1.1 is built and not signed off; release 1.0 stays signed off.** Release 1.1 adds the per-lane saturation flags (`SAT_FLAGS`, `doc/interface.rst`) as a functional ECO on the signed-off release 1.0 layout `route_15` (`doc/eco_1.1.rst`, `doc/release_1.1.rst`). Its layout is run `eco_03` (`runs/eco_03.rst`), made by the ECO stages of commit 9eae0f3. The whole sign-off of the ECO configuration, `signoff_09`, ended `SIGNOFF OPEN rawang_dsp-eco: 28 passed; open: goals` (`runs/signoff_09.rst`): every check of the block passed in both modes at every corner, and of the ECO's own goals on the frozen layout all but one hold (no start cell moved or resized, 269 cells added of at most 350, 32 removed of at most 63). Nets rerouted is 3,101 against a bound of 1,100, which was set before the route at about twice the 534 nets whose pins changed in run `eco_02`, because the router moves the wires of untouched neighbours to make way, most of all in the logic band beside the SRAM pin edges of slices 0 and 1; that item stands on the pending list, and eight trials of the route and placement (`runs/eco_04.rst`) found none within the bound. The project's own checks pass on the ECO layout, and `make handoff` writes the 1.1 views from it with a LEF and pin order identical to release 1.0's (`doc/handoff.rst`). The release run of 1.1, `make signoff` and `make handoff` from a clean checkout of the release commit 3f8f297 with the locked limits beside it (`runs/release_1.1.rst`), rebuilt both layouts as the same files and ended `SIGNOFF PASS` for release 1.0 and `SIGNOFF OPEN` for release 1.1 on that goal alone, with `lock` judged, every own check passing and the hand-off checks passing. Release 1.0 (`route_15`, `signoff_06`, `runs/release_1.0.rst`) was signed off again as `signoff_07` with the present sign-off command, and `make` still rebuilds it exactly.

## Targets

Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. Sign-off figures are from `signoff_09` on the release 1.1 layout `eco_03`, and the release run `release_1.1` gave the same figures on the rebuilt layout; the project's own checks ran on the same layout in both; release 1.0's figures are in `runs/signoff_06.rst` and `runs/signoff_07.rst`.

| target | specification | measured (release 1.1) | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | +30.4 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +5.0 ps worst slack (FF) | sign-off `slack` |
| hclk | 300 MHz, asynchronous | met in both modes at SS, TT and FF | sign-off `slack` |
| scan shift | 100 MHz, 16 chains | setup +750.9 ps; 16 chains of 337 to 596 flops shift correctly, the 49 new flops included | sign-off `slack`, `make check-scan` on the ECO's `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 22.8 ps | sign-off `slack`, `clocks` |
| core_clk insertion delay | at most 350 ps | 338.5 ps latest sink with the SRAM pins (mean 300.4 ps at the registers) | `make check-clock`, sign-off `clocks` |
| core_clk skew | at most 80 ps (plan target 60 ps) | 43.4 ps at the registers; 72.2 ps with the SRAM pins, which are clocked early on purpose | sign-off `clocks`, `make check-clock` |
| clock slew | at most 60 ps | 38.3 ps | sign-off `clocks` |
| outline | 1.25:1, 48% starting utilization; die at most 64,298 um2 | unchanged from release 1.0: die 283.50 x 226.80 um (64,297.8 um2), 48.0% at the floorplan | sign-off `frozen`, `goals` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7; M8 and M9 unchanged | sign-off `routing`, `frozen` |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV), estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 9.8% | `make check-clock` |
| size | about 50,000 cells, 18 macros | 45,111 cells, 37,075 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| load-to-use | at most 5 cycles | 3 cycles | bench run `test=hazards` against the model |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` on the ECO database |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |
| coverage, mutants | | 98.9% of lines, 98.5% of branches; 30 of 30 mutants caught | sign-off `coverage`, `mutants` |
| ECO: start cells moved, resized | 0 | 0, 0 | sign-off `frozen`, `goals` |
| ECO: cells added, removed | at most 350, 63 (`runs/eco_02.rst`) | 269, 32 | sign-off `goals` |
| ECO: nets rerouted | at most 1,100 (`runs/eco_02.rst`) | 3,101, **pending** | sign-off `goals` |

`runs/release_1.1.rst`, `runs/signoff_09.rst`, `runs/eco_03.rst`, `runs/eco_04.rst` and `runs/eco_02.rst` have the report lines, the worst paths, the trials and the runs before.

## What is open

- Release 1.1 is not signed off. The ECO's goal on rerouted nets fails (3,101 against 1,100) and stands in `signoff/pending`; the new nets cross the crowded band beside the SRAM pin edges of slices 0 and 1, where the router moves four to five neighbours for each touched net. Eight trials (`runs/eco_04.rst`) found no route or placement within the bound; a patch with fewer new nets across the band was not tried.
- A host write to an offset from 0x100 to 0xFFF acts on the register at the same offset below 0x100 (`CTRL`, `START_PC`, the ring registers), and the config registers among them take it while the sequencer runs without an ERROR. The interface specification says that unlisted offsets ignore writes. This was found by reading the release 1.0 RTL for release 1.1; no test covers it and it is not fixed. `SAT_FLAGS` itself decodes the full offset.
- The `core_clk` spread with the SRAM clock pins stays over the plan's 60 ps target (inside the 80 ps limit), because the SRAMs are clocked early as useful skew (`runs/route_15.rst`).
- The timing models are up to 17.6 ps pessimistic on the AHB inputs against flat timing in OpenSTA, because the router's timer treats two inputs of a gate on one net as switching together and OpenSTA does not (`doc/handoff.rst`).
- Known gaps of the bench are listed in `tests/cases/README.rst` and, for the saturation flags, in the patched copy that `eco/tb.patch` writes: the flag timing is checked at one phase of `hclk`, the same-cycle rule rests on writes and reads crossing in the same cycle, and the 4-lane flags run only in the model and the generated case.
- Equivalence leaves 160 multiplier product bits to random simulation, and the SRAM layouts must come from the SoC (`doc/release_1.0.rst`).

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the unit benches, the sign-off bench with coverage and mutants, the same of the release 1.1 patches on their patched copy (`eco-function`), the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make signoff` | rebuilds the release 1.0 layout and the release 1.1 ECO on it to GDS, and runs the whole sign-off and the project's own checks on each (`signoff-base`, `signoff-eco`); `SIGNOFF_FLAGS=--record` on a layout's first run |
| `make eco-gds` | the release 1.1 ECO alone: patches, synthesis, cone transfer, placement, route, clear, repair, fill and GDS on the routed release 1.0 database (`doc/eco_1.1.rst`) |
| `make eco-function` | the patched model tests and the sign-off's bench, coverage and mutants of the ECO configuration |
| `make unit` | the unit benches of the sequencer, datapath, row slices and host interface (`tests/unit/`) |
| `make handoff` | the hand-off views of release 1.1: GDS, LEF abstract, Liberty of both modes at SS and FF, netlist, SPEF, SDC and the pin order, with the checks of the abstract, the models and the GDS, and the comparison of the abstract and pin order with release 1.0's (`doc/handoff.rst`) |
| `make timing-record` | the worst paths at SS and FF, the hold buffers by class and the insertion of the routed layout, for the run records |
| `make eco-picture` | the picture above, the release 1.1 layout with the ECO's cells marked |
| `make readme-picture` | the release 1.0 floorplan picture, from any DEF (`PICTURE_DEF`) |
| `python3 model/gen_cases.py` | rewrites the test cases under `tests/cases/` from the reference model |

## Contents

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (the specification: units, pipeline, floorplan, clocking, power, test), `interface.rst` (ports, registers, control words, outcomes), `design_review.rst`, `integration.rst`, `checks.rst`, `handoff.rst`, `eco_1.1.rst` (the ECO plan), `release_1.0.rst`, `release_1.1.rst` |
| `rtl/` | the RTL, one module per file, top `rawang_dsp` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model, the control-word assembler and the case generator |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`) and the checks' bad inputs |
| `constraints/` | the flow's SDC and the sign-off modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS and hand-off |
| `eco/` | the release 1.1 patches of the RTL, model, cases and testbench, and the ECO's layout stages |
| `scripts/` | the project's own checks and small flow helpers |
| `tools/` | everything that names the tools: synthesis script, equivalence and simulation scripts, make include |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, their shared part, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
