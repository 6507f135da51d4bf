# Rawang-DSP

Rawang-DSP is the wide-register SIMD DSP cluster of a software-defined-radio baseband SoC, one of four identical clusters. A sequencer with hardware loops steps through 128-bit control words; each word can move a 512-bit row between a 64 KB scratchpad (16 SRAM macros in four banks) and one of four very wide registers, and issue one SIMD operation on eight 16-bit lanes with 40-bit accumulators. Samples stream in and out on 128-bit AXI4-Stream ports, and the host configures the cluster over a 32-bit AHB-Lite slave. The block is built flat in ASAP7 in two speed grades with the same function, outline and pins: 1 GHz at the slow corner (release 2.0) and 900 MHz (releases 1.0, 1.1 and 1.2, of which 1.2 is current).

![Layout of release 2.0, run g1000_04](doc/images/g1000.png)

The picture, made by `make g1000-picture` from the layout of run `g1000_04`, shows the 1 GHz grade's 18 SRAMs by word slice (S) and bank (B), with the control store in the northwest column, the standard cells as a density shading, and the `core_clk` tree above the leaf buffers. The release 1.2 picture of run `eco_08`, with its ECO's cells marked, is `doc/images/eco_1.2.png`, release 1.1's is `doc/images/eco_1.1.png`, and release 1.0's is `doc/images/floorplan.png`.

**Status of the 900 MHz grade: release 1.2 is signed off (`SIGNOFF PASS rawang_dsp-eco12`); release 1.1 is not signed off, because its ECO goal on rerouted nets was missed; release 1.0 stays signed off.** Release 1.2 makes every unlisted offset of the register window, 0x100 to 0xFFF included, read as 0 and ignore writes with OKAY, and raises the `ID` revision to 0x03 (`doc/interface.rst`, Register window decode and Revisions). It is a functional ECO on the release 1.1 layout `eco_03` (`doc/eco_1.2.rst`, `doc/release_1.2.rst`), and its layout is run `eco_08` (`runs/eco_08.rst`). A point search moves the loads of 44 nets onto 53 copied gates, in place of the 418 that a plain cone copy needed, and the edited netlist is proven equal to the patched synthesized netlist before placement. The route stage holds every other net as special wiring in a scratch design and splices the routed nets' wiring back, checked word for word, so that the ECO reroutes 489 nets against the bound of 1,124 that was derived before the first route (`runs/eco_05.rst`). The release run of commit df2bd95 (`runs/release_1.2.rst`) rebuilt all three layouts from a clean checkout as the recorded files and ended `SIGNOFF PASS rawang_dsp-eco12: 30 passed` for release 1.2 and `SIGNOFF PASS rawang_dsp: 29 passed` for release 1.0, with every own check passing; release 1.1 ended `SIGNOFF OPEN rawang_dsp-eco` on its one pending goal, as recorded for it, and `make handoff` wrote the 1.2 views with a LEF and pin order identical to release 1.0's (`doc/handoff.rst`). The release run of commit b483695 (`runs/release_2.0.rst`) gave the same three outcomes with the same figures and files.

**Status of release 2.0 (1 GHz): signed off (`SIGNOFF PASS rawang_dsp_g1000`).** Release 2.0 is release 1.2's function with `core_clk` at 1.000 ns at SS and every other target unchanged, in release 1.0's outline, pins, pin order and LEF abstract (`doc/release_2.0.rst`, `doc/plan.rst`, Speed grade). Its RTL is release 1.2's with `g1000/rtl.patch`: a carry-save product sum and prefix adders where synthesis had chosen ripples, `read_req` worked out for both values of `m_axis_tready`, and the split plan for both forward decisions. Its synthesized netlist is proven equal to release 1.2's register by register (`make g1000-equiv`). Its layout is run `g1000_04` (`runs/g1000_04.rst`). The release run of commit b483695 (`runs/release_2.0.rst`) rebuilt the layouts of all four releases from a clean checkout as the recorded files and ended `SIGNOFF PASS rawang_dsp_g1000: 29 passed` for release 2.0, `SIGNOFF PASS rawang_dsp-eco12: 30 passed` for release 1.2 and `SIGNOFF PASS rawang_dsp: 29 passed` for release 1.0, with every own check passing; release 1.1 ended `SIGNOFF OPEN rawang_dsp-eco` on its one pending goal, as recorded for it. `make handoff` wrote the 2.0 and 1.2 views with a LEF and pin order identical to release 1.0's (`doc/handoff.rst`). The first whole sign-off of the 2.0 layout, in the working tree, is `signoff_12` (`runs/signoff_12.rst`); the trial and the runs before are in `runs/g1000_01.rst` and `runs/g1000_02.rst`.

Release 1.1's missed goal, plainly: its ECO rerouted 3,101 nets against its own bound of 1,100, because the router moved the wires of untouched nets to make way for the new ones (`runs/eco_04.rst`). Its row in `signoff/pending` and its bound stand as they were, and release 1.2 is built on its layout.

## Targets of release 2.0

Figures are from release 2.0's sign-off in the release run of commit b483695 (`runs/release_2.0.rst`) on layout `g1000_04`, equal to those of `signoff_12` (`runs/signoff_12.rst`), and the project's own checks ran there on the same layout. Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop.

| target | specification | measured (release 2.0) | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 1 GHz (1.000 ns) | +20.7 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +6.7 ps worst slack (FF) | sign-off `slack` |
| hclk | 300 MHz, asynchronous | met in both modes at SS, TT and FF | sign-off `slack` |
| scan shift | 100 MHz, 16 chains | setup +712.1 ps; 16 chains of 337 to 596 flops shift correctly | sign-off `slack`, `make check-scan` on the 2.0 `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 24.2 ps | sign-off `slack`, `clocks` |
| crossings and reset bound | one core_clk period (1.000 ns) | met | sign-off `slack`, `crossings` |
| core_clk insertion delay | at most 350 ps | 337.7 ps latest sink with the SRAM pins (mean 303.1 ps at the registers) | `make check-clock`, sign-off `clocks` |
| core_clk skew | at most 80 ps | 43.5 ps at the registers; 67.1 ps with the SRAM pins | sign-off `clocks`, `make check-clock` |
| clock slew | at most 60 ps | 37.4 ps | sign-off `clocks` |
| outline and pins | release 1.0's: die 283.50 x 226.80 um, same pins and pin order | die 283.50 x 226.80 um (64,297.8 um2); floorplan pins equal release 1.0's | sign-off `goals`, `make g1000-check-pins` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7 | sign-off `routing` |
| static IR drop | at most 3% per rail | 2.39% (16.7 mV) VDD, 1.83% VSS, estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 11.7% | `make check-clock` |
| size | about 50,000 cells, 18 macros | 48,879 cells, 39,858 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` on the 2.0 database |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |
| coverage, mutants | | 98.9% of lines, 98.5% of branches; 30 of 30 drawn mutants caught | sign-off `coverage`, `mutants` |
| function | release 1.2's at every register | netlists equal register by register; layout netlist equal to the 2.0 RTL | `make g1000-equiv`, sign-off `rtl` |

## Targets of release 1.2

Figures through the SRAMs rest on their typical-only timing view and are estimates, as are power and IR drop. Sign-off figures are from release 1.2's sign-off in the release run of commit df2bd95 (`runs/release_1.2.rst`) on the layout `eco_08`, which that of commit b483695 repeated figure for figure (`runs/release_2.0.rst`), and the project's own checks ran there on the same layout; release 1.1's are in `runs/signoff_09.rst` and release 1.0's in `runs/signoff_06.rst` and `runs/signoff_07.rst`.

| target | specification | measured (release 1.2) | source |
| --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV, 30 ps uncertainty | 900 MHz (1.111 ns) | +31.0 ps worst slack, both modes | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | met | +5.4 ps worst slack (FF), not below release 1.1's +5.0 ps | sign-off `slack` |
| hclk | 300 MHz, asynchronous | met in both modes at SS, TT and FF | sign-off `slack` |
| scan shift | 100 MHz, 16 chains | setup +750.6 ps; 16 chains of 337 to 596 flops shift correctly | sign-off `slack`, `make check-scan` on the 1.2 `final.v` |
| port budgets | 400 ps west, 560 ps east, 1,650 ps AHB, from the mean clock arrival | met; port skew 22.6 ps | sign-off `slack`, `clocks` |
| core_clk insertion delay | at most 350 ps | 338.5 ps latest sink with the SRAM pins (mean 301.2 ps at the registers) | `make check-clock`, sign-off `clocks` |
| core_clk skew | at most 80 ps (plan target 60 ps) | 42.4 ps at the registers; 72.2 ps with the SRAM pins, which are clocked early on purpose | sign-off `clocks`, `make check-clock` |
| clock slew | at most 60 ps | 38.3 ps | sign-off `clocks` |
| outline | 1.25:1, 48% starting utilization; die at most 64,298 um2 | unchanged from release 1.0: die 283.50 x 226.80 um (64,297.8 um2) | sign-off `frozen`, `goals` |
| signal layers | M1 to M7, M8 and M9 for power | no signal above M7; M8 and M9 unchanged | sign-off `routing`, `frozen` |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV), estimate | sign-off `ir` |
| SLVT share | at most 25% of instances | 9.8% | `make check-clock` |
| size | about 50,000 cells, 18 macros | 45,120 cells, 37,007 synthesized | sign-off figures |
| throughput | 0.9 SIMD operations per cycle, streaming real FIR | 0.9697 | bench run `test=workload` |
| load-to-use | at most 5 cycles | 3 cycles | bench run `test=hazards` against the model |
| register window decode | unlisted offsets read 0 and ignore writes with OKAY | decode case passes; its four hand mutants are caught | bench run `test=host,then=decode`, `make eco12-decode-mutants` |
| manufacturability rules | clock layers, padding, reserved bands | no exception | `make check-rules-routed` on the 1.2 database |
| DRC, LVS | no class of error beyond a stock block's | passed | sign-off `drc`, `lvs` |
| coverage, mutants | | 98.9% of lines, 98.5% of branches; all drawn mutants caught | sign-off `coverage`, `mutants` |
| ECO: start cells moved, resized | 0 | 0, 0 | sign-off `frozen`, `goals` |
| ECO: cells added, removed | at most 83, 49 (`runs/eco_05.rst`) | 58, 49 | sign-off `goals` |
| ECO: nets rerouted | at most 1,124 (`runs/eco_05.rst`) | 489 | sign-off `goals` |

`runs/release_1.2.rst`, `runs/eco_08.rst`, `runs/eco_07.rst`, `runs/eco_06.rst` and `runs/eco_05.rst` have the report lines, the worst paths, the trials and the runs before.

## What is open

- Release 2.0: the flow leaves `scan_en` free, so its paths into `hclk` registers are repaired although no sign-off mode has them. Two placements of the same 2.0 RTL differed by up to 35 ps at global route, against 11.5 ps of margin on the worst class in the flow's own timing, so a change of the 2.0 RTL may need more than one placement. The MAC unit bench writes into the partial-product registers directly, which both simulators that run it accept (the project's simulator with a warning), and the unit benches read internal signal names (`doc/release_2.0.rst`, Open).
- Release 1.1 is not signed off, and stays so: its goal on rerouted nets failed with 3,101 against 1,100 (`runs/eco_04.rst`), and its pending row and bound stand as they were. Release 1.2 is built on its layout and replaces it.
- The earlier 1.2 layouts `eco_05` and `eco_07` missed the nets-rerouted bound (1,534 and 1,665), since the router moved untouched neighbours; their records stay (`runs/eco_05.rst`, `runs/eco_07.rst`). `eco_08` meets it with the held route.
- The 1.2 bench checks the decode at six pages of every listed register and the other unlisted offsets at one page each; the model's tests cover every unlisted offset. An output-ring restart by a write of the register's own value at an alias would not be seen, since `OUT_COUNT` stays 0 in the case. The sign-off allows 12 bench runs and release 1.1 used them all, so the decode case is played after `host` in the `host` run, and the second `hclk` phase of the flag timing runs inside `sat_flags`. In a simulation without delays every phase that keeps the clock edges apart gives an access the same core cycle, so the second phase guards the bench more than the design. These and the older gaps are listed in `tests/cases/README.rst` of the patched copy.
- The point search's own check after its edit uses the same random patterns as its search, so it can't find what they miss; the equivalence stage before placement is the check that counts, and it did find such a miss in the first edit (`runs/eco_05.rst`).
- The route stage frees held nets by distance from new pins and from markers; a larger edit could need more rounds than the three it allows, and the stage then stops with an error rather than passing (`eco12/route_held.tcl`, `runs/eco_08.rst`).
- The `core_clk` spread with the SRAM clock pins stays over the plan's 60 ps target (inside the 80 ps limit), because the SRAMs are clocked early as useful skew (`runs/route_15.rst`).
- The timing models are up to 17.5 ps pessimistic on the AHB inputs against flat timing in OpenSTA, because the router's timer treats two inputs of a gate on one net as switching together and OpenSTA does not (`doc/handoff.rst`).
- Equivalence leaves about 160 multiplier product bits to random simulation, and the SRAM layouts must come from the SoC (`doc/release_1.0.rst`).

## Using it

The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Verilator and Python 3 with pytest. `build/` holds every generated file and is never committed.

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model tests, the unit benches in both simulators, the sign-off bench with coverage and mutants, the same of the release 1.2 patches on the copy that holds the 1.1 patches too (`eco12-function`), the same of release 2.0 with its unit benches in both simulators, its equivalence with release 1.2 and its pin comparison, the flow through global placement and scan stitching with its checks, equivalence of the stitched netlist with the RTL, the early sign-off, and the project's own scan, reset and rule checks with their bad inputs |
| `make signoff` | rebuilds the release 1.0 layout, the release 1.1 ECO on it and the release 1.2 ECO on that to GDS, and release 2.0's layout from its RTL beside them, and runs the whole sign-off and the project's own checks on each (`signoff-base`, `signoff-eco`, `signoff-eco12`, `g1000-flow-signoff-base`), each sign-off beside the layouts still building (`scripts/signoff_releases.sh`); `SIGNOFF_FLAGS=--record` on a layout's first run, `SIGNOFF_FLAGS_ECO12` and `SIGNOFF_FLAGS_G1000` for one release alone |
| `make eco-gds` | the release 1.1 ECO alone: patches, synthesis, cone transfer, placement, route, clear, repair, fill and GDS on the routed release 1.0 database (`doc/eco_1.1.rst`) |
| `make eco12-gds` | the release 1.2 ECO alone: patches, synthesis, point search, equivalence before placement, placement, route, clear, repair, fill and GDS on the routed release 1.1 database (`doc/eco_1.2.rst`) |
| `make eco-function`, `make eco12-function` | the patched model tests and the sign-off's bench, coverage and mutants of the 1.1 or the 1.2 configuration |
| `make eco12-decode-mutants` | the 1.2 bench on four hand mutants of the new write decode, each of which must fail it |
| `make unit`, `make unit-sim` | the unit benches of the sequencer, datapath, row slices and host interface (`tests/unit/`), in Verilator and in the project's simulator in four states |
| `make g1000-flow-gds` (any flow target after `g1000-flow-`) | release 2.0's layout: its sources in `build/g1000/src` (release 1.2's with `g1000/rtl.patch`), the 1 GHz constraints and the grade's settings, in `build/g1000/flow` |
| `make g1000-function`, `make g1000-unit`, `make g1000-unit-sim`, `make g1000-equiv` | release 1.2's bench with coverage and mutants on the 2.0 RTL, the unit benches of the new logic in Verilator and in the project's simulator (`g1000-unit-sim-bad` shows the MAC bench failing there on a mutant), and the register-by-register equivalence of the 2.0 and 1.2 synthesized netlists |
| `make g1000-check-pins` | the pins of the 2.0 floorplan against release 1.0's (`g1000-check-pins-bad` shows it failing on a moved pin) |
| `make class-record` | the worst setup path of each path class on a stage (`CLASS_STAGE`, `CLASS_TIMING` ideal, tree, groute or spef) |
| `make handoff` | the hand-off views of release 2.0 in `build/handoff_2.0` (`make g1000-handoff` alone), with its RTL as plain source files, and of release 1.2 in `build/handoff`; for each: GDS, LEF abstract, Liberty of both modes at SS and FF, netlist, SPEF, SDC and the pin order, with the checks of the abstract, the models and the GDS, and the comparison of the abstract and pin order with release 1.0's (`doc/handoff.rst`) |
| `make timing-record` | the worst paths at SS and FF, the hold buffers by class and the insertion of the routed layout, for the run records |
| `make eco12-picture`, `make eco-picture` | the picture above, and the release 1.1 layout with its ECO's cells marked |
| `make readme-picture` | the release 1.0 floorplan picture, from any DEF (`PICTURE_DEF`) |
| `python3 model/gen_cases.py` | rewrites the test cases under `tests/cases/` from the reference model |

## Contents

| folder | contents |
| --- | --- |
| `doc/` | `plan.rst` (the specification: units, pipeline, floorplan, clocking, power, test), `interface.rst` (ports, registers, control words, outcomes), `design_review.rst`, `integration.rst`, `checks.rst`, `handoff.rst`, `eco_1.1.rst` and `eco_1.2.rst` (the ECO plans), `release_1.0.rst`, `release_1.1.rst`, `release_1.2.rst`, `release_2.0.rst` |
| `rtl/` | the RTL, one module per file, top `rawang_dsp` |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model, the control-word assembler and the case generator |
| `tests/` | generated cases (`tests/cases/`), unit benches (`tests/unit/`) and the checks' bad inputs |
| `constraints/` | the flow's SDC, the 1 GHz grade's period (`grade_1000.sdc`) and the sign-off modes `func` and `shift` |
| `flow/` | the layout stages, floorplan to GDS and hand-off |
| `eco/` | the release 1.1 patches of the RTL, model, cases and testbench, and the ECO's layout stages |
| `eco12/` | the release 1.2 patches, applied on top of the 1.1 patches, its make include and the counterexamples that its point search keeps |
| `g1000/` | release 2.0: the RTL patch over release 1.2, the grade's flow settings and its make include |
| `scripts/` | the project's own checks and small flow helpers |
| `tools/` | everything that names the tools: synthesis script, equivalence and simulation scripts, make include |
| `signoff/` | the sign-off configurations of release 1.0, of the two ECOs and of release 2.0, their shared part and modes, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |
