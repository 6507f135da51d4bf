# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 in two speed grades with the same function, outline and pins: 1 GHz at the slow corner (release 2.2) and 900 MHz (release 1.4).

![Layout of release 2.2, run g1000_06](doc/images/g1000.png)

The picture, made by `make g1000-picture` from the layout of run `g1000_06`, shows the 1 GHz grade's 18 SRAMs by word slice (S) and bank (B), with the control store in the northwest column, the standard cells as a density shading, and the `core_clk` tree above the leaf buffers. The release 1.4 layout of run `g900_02` is `doc/images/g900.png` (`make g900-picture`). The pictures of the earlier layouts (`doc/images/floorplan.png` for release 1.0, `eco_1.1.png` and `eco_1.2.png` for the ECOs) stay as they were made.

**Status: release 1.4 (900 MHz) and release 2.2 (1 GHz) are signed off (`SIGNOFF PASS rawang_dsp_g900` and `SIGNOFF PASS rawang_dsp_g1000`).** Both carry the host bridge as the interface specification states it around a core reset (`doc/interface.rst`, Resets; `doc/release_1.4.rst`). An access in flight when `core_rst_n` falls and answered ERROR has its response ended by the seventh `hclk` edge after the fall, and no access answered ERROR is carried out after the reset. The `hclk` side ends a request that has no acknowledge at the edge after it sees the reset, and after a core reset the core side takes no request until it has seen the `hclk` side's view of the reset and then the request line low. The change is `g900/rtl.patch` in `host_bridge` alone; release 1.4 is release 1.2's sources with it, and release 2.2 is release 1.4's sources with the 1 GHz grade's `g1000/rtl.patch`. Ports, registers and `ID` are unchanged. Both layouts are new runs from their RTL in release 1.0's outline and with its pins, `g900_02` and `g1000_06` (`runs/g900_02.rst`, `runs/g1000_06.rst`), and their LEF abstract and pin order are byte for byte release 1.0's. Their first whole sign-offs, `signoff_14` in a clean clone, ended `SIGNOFF PASS` for both, and every own check passes, release 2.2's rule check after one fix of the routed ECO stage (`runs/signoff_14.rst`); `make handoff` wrote both releases' views there with every hand-off check passing. The host unit bench places accesses anywhere around the fall of the reset pin over the stated clock range and checks the seventh-edge bound; it fails on release 1.3's bridge (`make unit-host-bound-bad`) and on release 1.2's (`make unit-host-bad`).

The earlier releases keep their records. Release 1.0 (`route_15`), release 1.2 (`eco_08`, an ECO on release 1.1's layout), release 2.0 (`g1000_04`) and releases 1.3 and 2.1 (`g900_01`, `g1000_05`) were signed off; release 1.1 (`eco_03`) was not, since its ECO rerouted 3,101 nets against its own bound of 1,100, and its row in `signoff/pending` stays. Releases 1.3 and 2.1 run at commit b0abdb9, whose release run rebuilt both as their recorded files (`runs/release_1.3_2.1.rst`). The release 1.0 to 2.0 layouts and the ECO stages of releases 1.1 and 1.2 (`eco/`, `eco12/`) run at commit b483695 (`runs/release_2.0.rst`). None of them is built by `make signoff` or run in CI. The 1.1 and 1.2 patches of the RTL, model, bench and cases stay in use, since releases 1.4 and 2.2 are built on them.

## Targets of release 2.2

Figures are from release 2.2's sign-off in `signoff_14` (`runs/signoff_14.rst`) on layout `g1000_06`, and the project's own checks ran there on the same layout. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

| target | specification | measured (release 2.2) | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 1 GHz (1.000 ns) | +28.7 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +8.8 ps worst slack (FF) | sign-off `slack` |
| hclk | up to 300 MHz, asynchronous; core_clk at least 1.5 times hclk | met in both modes at SS, TT and FF; host unit bench from 1.5 to 10 times | sign-off `slack`, `make unit` |
| scan shift | 100 MHz, 16 chains | setup +680.9 ps; 16 chains of 337 to 597 flops shift correctly | sign-off `slack`, `make check-scan` on the 2.2 `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 21.7 ps | sign-off `slack`, `clocks` |
| crossings and reset bound | one core_clk period (1.000 ns) | met | sign-off `slack`, `crossings` |
| core_clk insertion delay | at most 350 ps | 333.6 ps latest sink with the SRAM pins (mean 295.2 ps at the registers) | `make check-clock`, sign-off `clocks` |
| core_clk skew | at most 80 ps | 44.9 ps at the registers; 59.0 ps with the SRAM pins | sign-off `clocks`, `make check-clock` |
| clock slew | at most 60 ps | 37.5 ps | sign-off `clocks` |
| outline and pins | release 1.0's: die 283.50 x 226.80 um, same pins and pin order | die 283.50 x 226.80 um (64,297.8 um2); floorplan pins equal release 1.0's | sign-off `goals`, `make g1000-check-pins` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | sign-off `routing` |
| static IR drop | at most 3% per rail | 2.39% (16.7 mV) VDD, 1.83% VSS, estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 12.4% | `make check-clock` |
| size | about 50,000 cells, 18 macros | 49,468 cells, 39,972 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| host access at a core reset | ERROR ends by the seventh `hclk` edge after the fall; nothing answered ERROR is carried out after the reset | as release 1.4, whose bridge it shares, with the host unit bench run up to 1 GHz | host unit runs |
| manufacturability rules | clock layers, padding, reserved bands | no exception, after the ECO stage moved one upper clock net back onto M5 to M7 | `make check-rules-routed` on the 2.2 database |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |
| coverage, mutants | | 98.9% of lines, 98.5% of branches; 29 of 30 drawn mutants caught, the survivor caught by the host unit bench | sign-off `coverage`, `mutants` |
| function | release 1.4's at every register | netlists equal register by register; layout netlist equal to the 2.2 RTL | `make g1000-equiv`, sign-off `rtl` |

## Targets of release 1.4

Figures are from release 1.4's sign-off in `signoff_14` (`runs/signoff_14.rst`) on layout `g900_02`, and the project's own checks ran there on the same layout. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

| target | specification | measured (release 1.4) | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | +53.9 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +7.8 ps worst slack (FF) | sign-off `slack` |
| hclk | up to 300 MHz, asynchronous; core_clk at least 1.5 times hclk | met in both modes at SS, TT and FF; host unit bench from 1.5 to 10 times | sign-off `slack`, `make unit` |
| scan shift | 100 MHz, 16 chains | setup +819.5 ps; 16 chains of 337 to 597 flops shift correctly | sign-off `slack`, `make check-scan` on the 1.4 `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 22.7 ps | sign-off `slack`, `clocks` |
| core_clk insertion delay | at most 350 ps | 326.8 ps latest sink with the SRAM pins (mean 301.2 ps at the registers) | `make check-clock`, sign-off `clocks` |
| core_clk skew | at most 80 ps (plan target 60 ps) | 35.8 ps at the registers; 57.4 ps with the SRAM pins, which are clocked early on purpose | sign-off `clocks`, `make check-clock` |
| clock slew | at most 60 ps | 34.8 ps | sign-off `clocks` |
| outline and pins | release 1.0's: die 283.50 x 226.80 um, same pins and pin order | die 283.50 x 226.80 um (64,297.8 um2); floorplan pins equal release 1.0's | sign-off `goals`, `make g900-check-pins` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | sign-off `routing` |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV) VDD, 1.71% VSS, estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 9.7% | `make check-clock` |
| size | about 50,000 cells, 18 macros | 45,127 cells, 37,139 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| load-to-use | at most 5 cycles | 3 cycles | bench run `test=hazards` against the model |
| register window decode | unlisted offsets read 0 and ignore writes with OKAY | decode case passes | bench run `test=host,then=decode` |
| host access at a core reset | ERROR ends by the seventh `hclk` edge after the fall; nothing answered ERROR is carried out after the reset | latest end on the seventh edge, for accesses addressed on the fifth; none carried out after the reset; release 1.3's and 1.2's bridges fail the same runs | host unit runs, `make unit-host-bound-bad`, `make unit-host-bad` |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` on the 1.4 database |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |
| coverage, mutants | | 98.9% of lines, 98.5% of branches; 29 of 30 drawn mutants caught, the survivor caught by the host unit bench | sign-off `coverage`, `mutants` |

## What is open

- `ID` keeps `REVISION` 0x03 in releases 1.4 and 2.2, because release 1.2's testbench, which both keep unchanged, checks that value. Software can't tell them from releases 1.2 to 2.1 by `ID`.
- `hclk` must run during every core reset, power-up included. After a core reset that the `hclk` side did not see, the core side takes no host request, and every core access waits with `hreadyout` low until the next core reset that `hclk` sees (`doc/interface.rst`, Resets).
- An access that the core answers between the fall of `core_rst_n` and its reset, two `core_clk` cycles, may be answered ERROR, where release 1.3 gave it its own response. The bound of the seventh edge leaves no time to wait for it.
- The host unit bench judges the answer by the edge at which the core raises its response, one `core_clk` edge ahead of the acknowledge that the specification names. A planted fault that arms the core side without `core_down` is caught at 911 MHz and 1 GHz, not at 600 or 450 MHz (`tests/unit/host/NOTES.txt`).
- The placement is sensitive at the spine mouths next to the band. With the release 1.4 RTL both grades first left shorts there, and the two grades keep the host's gates in the host column by two different means, each the one that routed (`runs/g900_02.rst`, `runs/g1000_06.rst`). A change of the RTL may need more than one placement.
- Release 2.2 has +28.7 ps of setup slack and release 1.4 +53.9 ps; the hold margins are +8.8 and +7.8 ps. Two placements of the same RTL differ by tens of picoseconds (`runs/g1000_04.rst`).
- The flow leaves `scan_en` free, so its paths into `hclk` registers are repaired although no sign-off mode has them (review G2).
- The MAC unit bench writes into the partial-product registers directly, which both simulators that run it accept (the project's simulator with a warning), and the unit benches read internal signal names (`doc/release_2.0.rst`, Open).
- The unit benches of the sequencer, datapath and row slices run on release 1.0's RTL and the 2.x benches on the 2.2 RTL; release 1.4's own changes over release 1.0 (1.1's flags, 1.2's decode) are covered by the top-level bench.
- The 1.2 bench checks the decode at six pages of every listed register and the other unlisted offsets at one page each (`doc/release_1.2.rst`).
- The timing models are up to 15.1 ps pessimistic on the AHB inputs against flat timing in OpenSTA, because the router's timer treats two inputs of a gate on one net as switching together and OpenSTA does not (`doc/handoff.rst`).
- Equivalence leaves multiplier product bits to random simulation, and the SRAM layouts must come from the SoC (`doc/release_1.0.rst`).
- Release 1.1 stays not signed off, with its pending row and bound as they were.

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the unit benches in both simulators with the host bench on release 1.4's bridge and on release 1.3's and 1.2's, which must fail (`unit-host-bound-bad`, `unit-host-bad`), the sign-off's bench with coverage and mutants of releases 1.4 and 2.2, 2.2's unit benches in both simulators, its equivalence with release 1.4 and its pin comparison, and on the 1.4 sources the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make`, `make signoff` | `make` builds both layouts; `make signoff` builds release 1.0's floorplan for the pins, then the 1.4 and 2.2 layouts beside each other, and runs the whole sign-off and the project's own checks on each (`g900-flow-signoff-base`, `g1000-flow-signoff-base`, `scripts/signoff_releases.sh`); `SIGNOFF_FLAGS=--record` on a layout's first run, `SIGNOFF_FLAGS_G900` and `SIGNOFF_FLAGS_G1000` for one release alone |
| `make g900-flow-gds`, `make g1000-flow-gds` (any flow target after `g900-flow-` or `g1000-flow-`) | one layout: release 1.4's sources in `build/g900/src` (release 1.2's with `g900/rtl.patch`) with the flow's constraints and settings, or release 2.2's in `build/g1000/src` (release 1.4's with `g1000/rtl.patch`) with the 1 GHz constraints and the grade's settings |
| `make g900-function`, `make g1000-function` | the model's tests and release 1.2's bench with coverage and mutants on the 1.4 or 2.2 RTL, as the sign-off runs them |
| `make unit`, `make unit-sim`, `make unit-host-bad`, `make unit-host-bound-bad` | the unit benches of the sequencer, datapath, row slices and host interface (`tests/unit/`), in Verilator and in the project's simulator in four states; the reset window run on release 1.2's bridge, which must fail on a write carried out after the reset, and the reset window and core reset runs on release 1.3's bridge, which must fail on the seventh-edge bound |
| `make g1000-unit`, `make g1000-unit-sim`, `make g1000-equiv` | the unit benches of the 1 GHz grade's logic in Verilator and in the project's simulator (`g1000-unit-sim-bad` shows the MAC bench failing there on a mutant), and the register-by-register equivalence of the 2.2 and 1.4 synthesized netlists |
| `make g900-check-pins`, `make g1000-check-pins` | the pins of a grade's floorplan against release 1.0's (`g1000-check-pins-bad` shows it failing on a moved pin) |
| `make class-record` | the worst setup path of each path class on a stage (`CLASS_STAGE`, `CLASS_TIMING` ideal, tree, groute or spef), for example `make g900-flow-class-record CLASS_STAGE=final CLASS_TIMING=spef` |
| `make handoff` | the hand-off views of release 2.2 in `build/handoff_2.2` (`make g1000-handoff` alone), with its RTL as plain source files, and of release 1.4 in `build/handoff`; for each: GDS, LEF abstract, Liberty of both modes at SS and FF, netlist, SPEF, SDC and the pin order, with the checks of the abstract, the models and the GDS, and the comparison of the abstract and pin order with release 1.0's (`doc/handoff.rst`) |
| `make timing-record` | the worst paths at SS and FF, the hold buffers by class and the insertion of the routed layout, for the run records |
| `make g1000-picture`, `make g900-picture` | the picture above, and the release 1.4 layout |
| `python3 model/gen_cases.py` | rewrites the test cases under `tests/cases/` from the reference model |

The targets of the earlier layouts (`signoff-base`, `eco-gds`, `eco12-gds`, `eco12-decode-mutants` and the pictures of the ECOs) are still defined, but they are not part of `make signoff` or CI, and their recorded results come from commit b483695 (`runs/release_2.0.rst`).

## Contents

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (the specification: units, pipeline, floorplan, clocking, power, test), `interface.rst` (ports, registers, control words, outcomes), `design_review.rst`, `integration.rst`, `checks.rst`, `handoff.rst`, `eco_1.1.rst` and `eco_1.2.rst` (the ECO plans), `release_1.0.rst` to `release_1.4.rst`, `release_2.0.rst` to `release_2.2.rst` |
| `rtl/` | release 1.0's RTL, one module per file, top `rawang_dsp`; later releases apply the patches below in order |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model, the control-word assembler and the case generator |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`) and the checks' bad inputs, release 1.3's bridge among them (`tests/cases/bridge/`) |
| `constraints/` | the flow's SDC, the 1 GHz grade's period (`grade_1000.sdc`) and the sign-off modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS and hand-off |
| `eco/` | the release 1.1 patches of the RTL, model, cases and testbench, and the ECO's layout stages, not built at this commit |
| `eco12/` | the release 1.2 patches, applied on top of the 1.1 patches, its make include and the counterexamples that its point search keeps |
| `g900/` | release 1.4: the host bridge patch over release 1.2 and the make include of the 900 MHz layout |
| `g1000/` | the 1 GHz grade (release 2.2): the RTL patch over release 1.4, the grade's flow settings and its make include |
| `scripts/` | the project's own checks and small flow helpers |
| `tools/` | everything that names the tools: synthesis script, equivalence and simulation scripts, make include |
| `signoff/` | the sign-off configurations of releases 1.4 (`rawang_dsp_g900.toml`) and 2.2 (`rawang_dsp_g1000.toml`) and of the earlier layouts, their shared part and modes, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
