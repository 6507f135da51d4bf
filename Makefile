# Rawang-DSP implementation flow

include tools/tools.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco12/eco12.mk
include g900/g900.mk
include g1000/g1000.mk
.DEFAULT_GOAL := all

TOP := rawang_dsp
FLOW_DIR := build/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
SDC := constraints/rawang_dsp.sdc
SIGNOFF_CONFIG := signoff/rawang_dsp.toml
DESIGN := design.json

# Runs share the machine, so every stage is pinned.
CPUS ?= 0-7
THREADS ?= 8
PIN := taskset -c $(CPUS)

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)')).get('inc') or []))" 2>/dev/null)

# Flops without a scan twin of the same polarity stay out of the netlist, and synthesis
# uses no scan flop itself. The flow bars the same small cells as synthesis.
SMALL_CELLS := *x1p*_ASAP7* *xp*_ASAP7*
UNSCANNABLE := DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(SMALL_CELLS) $(UNSCANNABLE) SDF*
FLOW_DONT_USE := $(SMALL_CELLS) $(UNSCANNABLE)

NETLIST := $(FLOW_DIR)/synth/$(TOP).v
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export TOP FLOW_DIR THREADS PLATFORM_DIR RTL_FILES RTL_INCLUDES NETLIST
export SDC_FILE := $(SDC)
export SYNTH_DIR := $(FLOW_DIR)/synth
export ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# RESTAMP=--restamp records the present files as built, once after the stamp's form changes.
STAGE := python3 scripts/stage.py --stamps $(STAMPS) $(RESTAMP)
# A speed grade's settings file, read over flow/settings.tcl; none for the 900 MHz grade
GRADE_SETTINGS ?=
export GRADE_SETTINGS
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/rules.tcl flow/geometry.tcl $(SDC) /opt/signoff/sdc.tcl $(TOOL_FILES) \
    $(GRADE_SETTINGS)

.PHONY: signoff-base all synth floorplan scan gplace stitch place cts repair groute route eco fill gds final-image signoff image check-stitch check-place \
        check-floorplan check-floorplan-bad check-floorplan-bad-outline timing-record ci-flow ci equivalence early clean-flow \
        model-test signoff-function unit

# The layouts of the current releases, 1.4 at 900 MHz and 2.2 at 1 GHz
all: g900-flow-gds g1000-flow-gds

# Synthesis
synth:
	$(if $(strip $(RTL_FILES)),,$(error no RTL files: $(DESIGN) is missing or lists none))
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(STAGE) synth --inputs $(RTL_FILES) $(SDC) /opt/signoff/sdc.tcl $(TOOL_FILES) \
	    --env DONT_USE_CELLS --outputs $(NETLIST) --log $(LOGS)/synth.log -- $(PIN) $(SYNTH_RUN)
	$(SYNTH_LOG_CHECK) $(LOGS)/synth.log

# Layout stages, each from the database of the one before
# A speed grade copies its pins from PIN_REFERENCE_DEF, release 1.0's floorplan.
PIN_REFERENCE_DEF ?=
export PIN_REFERENCE_DEF

floorplan: synth
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(STAGE) floorplan --env DONT_USE_CELLS --inputs $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/power.tcl $(PIN_REFERENCE_DEF) \
	    --outputs $(FLOW_DIR)/1_floorplan.odb --log $(LOGS)/1_floorplan.log -- $(PIN) $(PNR_RUN) flow/floorplan.tcl

scan: floorplan
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(STAGE) scan --env DONT_USE_CELLS --inputs $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl \
	    --outputs $(FLOW_DIR)/2_scan.odb --log $(LOGS)/2_scan.log -- $(PIN) $(PNR_RUN) flow/scan_swap.tcl

gplace: scan
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(STAGE) gplace --env DONT_USE_CELLS --inputs $(FLOW_DIR)/2_scan.odb $(FLOW_COMMON) flow/global_place.tcl \
	    --outputs $(FLOW_DIR)/3_gplace.odb --log $(LOGS)/3_gplace.log -- $(PIN) $(PNR_RUN) flow/global_place.tcl

stitch: gplace
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(STAGE) stitch --env DONT_USE_CELLS --inputs $(FLOW_DIR)/3_gplace.odb $(FLOW_COMMON) flow/scan_stitch.tcl \
	    --outputs $(FLOW_DIR)/4_stitch.odb $(FLOW_DIR)/4_stitch.v --log $(LOGS)/4_stitch.log -- $(PIN) $(PNR_RUN) flow/scan_stitch.tcl

place: stitch
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(STAGE) place --env DONT_USE_CELLS --inputs $(FLOW_DIR)/4_stitch.odb $(FLOW_COMMON) flow/place.tcl \
	    --outputs $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/5_place.def --log $(LOGS)/5_place.log -- $(PIN) $(PNR_RUN) flow/place.tcl

# Stages behind the tree time both corners.
TREE_ENV := CORNERS='slow fast' DONT_USE_CELLS='$(FLOW_DONT_USE)'
TREE_STAGE := $(TREE_ENV) $(STAGE)
TREE_COMMON := $(FLOW_COMMON) flow/clock_report.tcl

cts: place
	$(TREE_STAGE) cts --env DONT_USE_CELLS CORNERS --inputs $(FLOW_DIR)/5_place.odb $(TREE_COMMON) flow/cts.tcl \
	    --outputs $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/6_cts.def --log $(LOGS)/6_cts.log -- $(PIN) $(PNR_RUN) flow/cts.tcl

repair: cts
	$(TREE_STAGE) repair --env DONT_USE_CELLS CORNERS --inputs $(FLOW_DIR)/6_cts.odb $(TREE_COMMON) flow/scan_order.tcl flow/repair.tcl \
	    --outputs $(FLOW_DIR)/7_repair.odb $(FLOW_DIR)/7_repair.def --log $(LOGS)/7_repair.log -- $(PIN) $(PNR_RUN) flow/repair.tcl

groute: repair
	$(TREE_STAGE) groute --env DONT_USE_CELLS CORNERS --inputs $(FLOW_DIR)/7_repair.odb $(TREE_COMMON) flow/global_route.tcl \
	    --outputs $(FLOW_DIR)/8_groute.odb $(FLOW_DIR)/8_groute.def --log $(LOGS)/8_groute.log -- $(PIN) $(PNR_RUN) flow/global_route.tcl

route: groute
	$(TREE_STAGE) route --env DONT_USE_CELLS CORNERS --inputs $(FLOW_DIR)/8_groute.odb $(TREE_COMMON) flow/route.tcl \
	    --outputs $(FLOW_DIR)/9_route.odb $(FLOW_DIR)/9_route.def --log $(LOGS)/9_route.log -- $(PIN) $(PNR_RUN) flow/route.tcl

eco: route
	$(TREE_STAGE) eco --env DONT_USE_CELLS CORNERS --inputs $(FLOW_DIR)/9_route.odb $(TREE_COMMON) flow/eco.tcl \
	    --outputs $(FLOW_DIR)/9_eco.odb $(FLOW_DIR)/9_eco.def --log $(LOGS)/9_eco.log -- $(PIN) $(PNR_RUN) flow/eco.tcl

fill: eco
	$(TREE_STAGE) fill --env DONT_USE_CELLS CORNERS --inputs $(FLOW_DIR)/9_eco.odb $(TREE_COMMON) flow/fill.tcl \
	    --outputs $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def --log $(LOGS)/10_fill.log -- $(PIN) $(PNR_RUN) flow/fill.tcl

# Worst paths at SS and FF in the functional mode, and the hold buffers by class, of a routed
# database, one corner in each session
RECORD_DATABASE ?= $(FLOW_DIR)/final.odb
RECORD_SPEF ?= $(FLOW_DIR)/final.spef
RECORD_DIR ?= $(FLOW_DIR)/record
RECORD_ENV = DONT_USE_CELLS='$(FLOW_DONT_USE)' RECORD_DATABASE=$(RECORD_DATABASE) RECORD_SPEF=$(RECORD_SPEF) \
    RECORD_DIR=$(RECORD_DIR) RECORD_MODE_SDC=constraints/func.sdc

timing-record: fill
	@mkdir -p $(RECORD_DIR)
	$(RECORD_ENV) CORNERS=slow $(PIN) $(PNR_RUN) flow/timing_record.tcl > $(RECORD_DIR)/slow.log 2>&1 \
	    || { tail -n 20 $(RECORD_DIR)/slow.log; exit 1; }
	$(RECORD_ENV) CORNERS=fast $(PIN) $(PNR_RUN) flow/timing_record.tcl > $(RECORD_DIR)/fast.log 2>&1 \
	    || { tail -n 20 $(RECORD_DIR)/fast.log; exit 1; }
	python3 scripts/path_record.py $(RECORD_DIR)/paths_slow.txt --title "worst setup paths, SS, func (ps)" \
	    > $(RECORD_DIR)/record.txt
	python3 scripts/path_record.py $(RECORD_DIR)/paths_fast.txt --title "worst hold paths, FF, func (ps)" \
	    >> $(RECORD_DIR)/record.txt
	cat $(RECORD_DIR)/hold_buffers.txt $(RECORD_DIR)/insertion_slow.txt $(RECORD_DIR)/insertion_fast.txt \
	    >> $(RECORD_DIR)/record.txt
	@cat $(RECORD_DIR)/record.txt

# GDS: the routed DEF merged with the cells' layouts; the SRAMs have none and stay black boxes.
PYTHON_EXE ?= python3
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

gds: fill
	$(STAGE) gds --inputs $(FLOW_DIR)/final.def scripts/gds_merge.py --outputs $(FLOW_DIR)/final.gds --log $(LOGS)/gds.log -- \
	    $(PIN) $(PYTHON_EXE) scripts/gds_merge.py --def $(FLOW_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(LAYOUT_LEF) --gds $(CELL_GDS) --allow-empty fakeram_256x128 fakeram_256x64 --out $(FLOW_DIR)/final.gds

final-image: fill
	$(STAGE) final-image --inputs $(FLOW_DIR)/final.def flow/image.tcl --outputs $(FLOW_DIR)/final.png \
	    --log $(LOGS)/final_image.log -- env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/final.def \
	    IMAGE_FILE=$(FLOW_DIR)/final.png openroad -exit -no_init flow/image.tcl

# Sign-off of the routed design, one run at a time
SIGNOFF_JOBS ?= 4
# --record on the first whole run of a layout writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Releases 1.4 and 2.2, each to its own sign-off and checks, beside each other
signoff:
	scripts/signoff_releases.sh

signoff-base: gds
	$(PIN) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory checks check-rules-routed SCAN_NETLIST=$(FLOW_DIR)/final.v \
	    CLOCK_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final.spef ROUTED_DATABASE=$(FLOW_DIR)/final.odb || status=1; \
	exit $$status

image: place
	$(STAGE) image --inputs $(FLOW_DIR)/5_place.def flow/image.tcl --outputs $(FLOW_DIR)/place.png \
	    --log $(LOGS)/image.log -- env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/5_place.def \
	    IMAGE_FILE=$(FLOW_DIR)/place.png openroad -exit -no_init flow/image.tcl

# The README's floorplan picture: macros, cell density and the core_clk tree above the leaf.
# It has no flow prerequisite, so that it can be drawn from any stage's DEF without a rebuild.
PICTURE_DEF ?= $(FLOW_DIR)/final.def
.PHONY: readme-picture
readme-picture:
	$(PIN) $(PYTHON_EXE) scripts/floorplan_picture.py --def $(PICTURE_DEF) --lef $(LAYOUT_LEF) --out doc/images/floorplan.png

# Checks on the stitched and the legalized design
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --settings flow/settings.tcl \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check-stitch: stitch
	CHECK_STAGE=4_stitch DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PIN) $(PNR_RUN) flow/checks.tcl > $(LOGS)/check_4_stitch.log 2>&1 \
	    || { grep 'CHECK' $(LOGS)/check_4_stitch.log; exit 1; }
	@grep 'CHECK PASS' $(LOGS)/check_4_stitch.log

check-place: place
	CHECK_STAGE=5_place DONT_USE_CELLS='$(FLOW_DONT_USE)' $(PIN) $(PNR_RUN) flow/checks.tcl > $(LOGS)/check_5_place.log 2>&1 \
	    || { grep 'CHECK' $(LOGS)/check_5_place.log; exit 1; }
	@grep 'CHECK PASS' $(LOGS)/check_5_place.log
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_scan.def --placed $(FLOW_DIR)/5_place.def --legal

check-floorplan: stitch
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_scan.def --placed $(FLOW_DIR)/4_stitch.def

# The check must reject a small floorplan with known faults.
check-floorplan-bad:
	@if $(FLOORPLAN_CHECK) --floorplan tests/cases/bad_floorplan.def --placed tests/cases/bad_floorplan.def --legal; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	    echo "check_floorplan.py rejected the bad floorplan, as it must"; \
	fi

# The check must also reject the real floorplan under the outline before the 1.25:1 die
# (282.96 x 226.80 um), which tests/cases/checks/old_outline.sed writes into a copy.
check-floorplan-bad-outline: stitch
	sed -f tests/cases/checks/old_outline.sed $(FLOW_DIR)/2_scan.def > $(FLOW_DIR)/old_outline.def
	@if $(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/old_outline.def --placed $(FLOW_DIR)/4_stitch.def \
	        > $(LOGS)/check_floorplan_bad_outline.log 2>&1; then \
	    echo "check_floorplan.py passed the old 1.2476:1 outline"; exit 1; \
	elif grep -q 'die aspect ratio 1.2476' $(LOGS)/check_floorplan_bad_outline.log; then \
	    echo "check_floorplan.py rejected the old outline by its die aspect ratio, as it must"; \
	else \
	    cat $(LOGS)/check_floorplan_bad_outline.log; echo "check_floorplan.py failed for another reason"; exit 1; \
	fi

# Equivalence of the last netlist of the CI flow with the RTL
equivalence: stitch
	$(STAGE) equivalence --inputs $(FLOW_DIR)/4_stitch.v $(RTL_FILES) $(TOOL_FILES) scripts/remove_port.py \
	    --log $(LOGS)/equivalence.log -- $(PIN) $(EQUIV_RUN) $(FLOW_DIR)/4_stitch.v $(SYNTH_DIR)/stages \
	    $(FLOW_DIR)/equivalence $(RTL_FILES)

# Constraints and taps by the sign-off command, on the stitched placement
early: stitch
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_stitch.def

# CI: synthesis through global placement and stitching, then the checks
ci-flow: stitch check-stitch check-floorplan check-floorplan-bad check-floorplan-bad-outline

# Model and the cases it generates; a rerun must give the committed files
model-test:
	python3 -m pytest -q model/test_model.py
	rm -rf build/cases && python3 model/gen_cases.py --out build/cases
	diff -r -x 'tb_*' -x README.rst -x bad_floorplan.def -x checks -x bridge build/cases tests/cases

# Unit benches of the sequencer, datapath, row slices and host interface. The host interface
# bench runs on the current releases' bridge, from release 1.4's sources.
unit: g900-src
	$(PIN) bash tests/unit/core/run.sh
	$(PIN) bash tests/unit/dp/run.sh
	$(PIN) bash tests/unit/rows/run.sh
	HOST_RTL=$(G900_SRC)/rtl $(PIN) bash tests/unit/host/run.sh

# The same unit benches in the project's simulator, in four states (tools/unit_sim.sh)
UNIT_SIM = $(PIN) sh tools/unit_sim.sh
UNIT_CORE = rtl/sequencer.sv rtl/hazard.sv rtl/control_store.sv rtl/cstore_ram.sv rtl/scalar_rf.sv rtl/agu.sv rtl/csr.sv \
    tb/models/fakeram_256x64.v
UNIT_DP = tb/models/ICGx1_ASAP7_75t_L.sv rtl/clock_gate.sv rtl/mac_lane.sv rtl/operand_select.sv rtl/simd_datapath.sv \
    tests/unit/dp/dp_tb.sv
UNIT_ROWS = tb/models/ICGx1_ASAP7_75t_L.sv tests/unit/rows/fakeram_256x128.sv rtl/clock_gate.sv rtl/spad_ram.sv \
    rtl/row_slice.sv rtl/bank_arbiter.sv rtl/stream_in.sv rtl/stream_out.sv tests/unit/rows/rows_tb.sv
UNIT_HOST_BRIDGE = bit_sync.sv reset_sync.sv ahb_slave.sv host_bridge.sv
UNIT_HOST = $(UNIT_HOST_BRIDGE:%=$(G900_SRC)/rtl/%) tests/unit/host/host_tb.sv
UNIT_HOST_RUNS = basic:+test=basic host_reset:+test=host_reset core_reset:+test=core_reset \
    basic_slow_core:+test=basic@+core_half_ps=3333 host_reset_fast_core:+test=host_reset@+core_half_ps=833 \
    core_reset_fast_core:+test=core_reset@+core_half_ps=833 read_reset:+test=read_reset \
    read_reset_fast_core:+test=read_reset@+core_half_ps=833 write_reset:+test=write_reset \
    write_reset_fast_core:+test=write_reset@+core_half_ps=833 staging:+test=staging \
    core_reset_450:+test=core_reset@+core_half_ps=1111 core_reset_1000:+test=core_reset@+core_half_ps=500 \
    core_reset_1000_hclk_100:+test=core_reset@+hclk_half_ps=5000@+core_half_ps=500 \
    read_reset_1000:+test=read_reset@+core_half_ps=500 read_reset_1000_hclk_100:+test=read_reset@+hclk_half_ps=5000@+core_half_ps=500 \
    reset_window:+test=reset_window reset_window_450:+test=reset_window@+core_half_ps=1111 \
    reset_window_600:+test=reset_window@+core_half_ps=833 reset_window_1000:+test=reset_window@+core_half_ps=500 \
    reset_window_1000_hclk_100:+test=reset_window@+hclk_half_ps=5000@+core_half_ps=500
.PHONY: unit-sim unit-host-bad unit-host-bound-bad
unit-sim: g900-src
	$(UNIT_SIM) build/unit_sim core_sequencer_tb sequencer_tb '^[0-9]+ passed, 0 failed$$' tests/unit/core/sequencer_tb.sv $(UNIT_CORE)
	$(UNIT_SIM) build/unit_sim core_csr_tb csr_tb '^[0-9]+ passed, 0 failed$$' tests/unit/core/csr_tb.sv $(UNIT_CORE)
	$(UNIT_SIM) build/unit_sim dp_lanes_8 dp_tb '^[0-9]+ passed, 0 failed$$' $(UNIT_DP)
	UNIT_SIM_OPTIONS=-GLANES=4 $(UNIT_SIM) build/unit_sim dp_lanes_4 dp_tb '^dp_tb LANES=4: ' $(UNIT_DP)
	$(UNIT_SIM) build/unit_sim rows_tb rows_tb '^PASS$$' $(UNIT_ROWS)
	$(foreach run,$(UNIT_HOST_RUNS),UNIT_SIM_OPTIONS='$(subst @, ,$(lastword $(subst :, ,$(run))))' \
	    $(UNIT_SIM) build/unit_sim host_$(firstword $(subst :, ,$(run))) host_tb '^BENCH PASS$$' $(UNIT_HOST) &&) true
	$(UNIT_SIM) build/unit_sim clock_gate_tb clock_gate_tb '^BENCH PASS$$' rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv \
	    tests/unit/host/clock_gate_tb.sv

# The reset window run on release 1.2's bridge (rtl/, the same in releases 1.0 to 2.0), which
# carries out a write answered ERROR after a short core reset, must fail
unit-host-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,UNIT_SIM_OPTIONS=+test=reset_window $(UNIT_SIM) $(CHECKS_DIR)/host_bad reset_window host_tb '^BENCH PASS$$' \
	    $(UNIT_HOST_BRIDGE:%=rtl/%) tests/unit/host/host_tb.sv,^unit_sim: reset_window reported a failure)
	@grep -q ': answered ERROR and carried out ' $(CHECKS_DIR)/host_bad/reset_window.log || \
	    { echo "$@: failed, but not on a write carried out after the reset"; exit 1; }

# The reset window and core reset runs on release 1.3's bridge (tests/cases/bridge), which waits
# for the core side at a core reset and ends some ERROR responses after the seventh hclk edge,
# must fail on that bound
HOST_BRIDGE_13 = $(CHECKS_DIR)/bridge_1.3
HOST_BOUND_FAILURE = ended ERROR at edge [0-9]+, bound edge 7
unit-host-bound-bad:
	@mkdir -p $(HOST_BRIDGE_13)
	rm -rf $(HOST_BRIDGE_13)/rtl && cp -r rtl $(HOST_BRIDGE_13)/ && \
	    patch -s -p1 -d $(HOST_BRIDGE_13) --no-backup-if-mismatch < tests/cases/bridge/release_1.3.patch
	@$(foreach run,reset_window core_reset,$(call EXPECT_FAIL,UNIT_SIM_OPTIONS=+test=$(run) $(UNIT_SIM) $(HOST_BRIDGE_13)/sim $(run) host_tb '^BENCH PASS$$' \
	    $(UNIT_HOST_BRIDGE:%=$(HOST_BRIDGE_13)/rtl/%) tests/unit/host/host_tb.sv,^unit_sim: $(run) reported a failure); \
	    grep -qE '$(HOST_BOUND_FAILURE)' $(HOST_BRIDGE_13)/sim/$(run).log || \
	    { echo "$@: $(run) failed, but not on the seventh-edge bound"; exit 1; };) true

# Testbench on the RTL, as the sign-off command runs it
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The current releases: 1.4's sources through the flow, 2.2's function, unit benches and
# equivalence with 1.4
ci:
	scripts/ci_steps.sh model-test unit unit-sim unit-host-bad unit-host-bound-bad g900-function g1000-function g1000-unit g1000-unit-sim \
	    g1000-unit-sim-bad g1000-equiv g900-flow-ci-flow g900-check-pins g1000-check-pins g1000-check-pins-bad \
	    g900-flow-equivalence g900-flow-early g900-flow-check-scan g900-flow-check-reset g900-flow-check-rules \
	    g900-flow-checks-bad

clean-flow:
	rm -rf $(FLOW_DIR)/synth $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/4_stitch.v $(STAMPS) $(LOGS) \
	    $(FLOW_DIR)/equivalence $(FLOW_DIR)/reports

# Worst setup path of each path class at SS, func mode, on a stage's database
CLASS_STAGE ?= 5_place
CLASS_TIMING ?= ideal
CLASS_SPEF ?=
CLASS_DIR ?= $(FLOW_DIR)/classes/$(CLASS_STAGE)
.PHONY: class-record
class-record:
	@mkdir -p $(CLASS_DIR)
	DONT_USE_CELLS='$(FLOW_DONT_USE)' CLASS_STAGE=$(CLASS_STAGE) CLASS_TIMING=$(CLASS_TIMING) CLASS_SPEF=$(CLASS_SPEF) \
	    CLASS_DIR=$(CLASS_DIR) CLASS_MODE_SDC=constraints/func.sdc $(PIN) $(PNR_RUN) flow/class_record.tcl \
	    > $(CLASS_DIR)/class_record.log 2>&1 || { tail -n 20 $(CLASS_DIR)/class_record.log; exit 1; }
	@for class in $$(cat $(CLASS_DIR)/classes.txt); do \
	    python3 scripts/path_record.py $(CLASS_DIR)/class_$$class.txt --count 1 --title "$$class" | tail -n 1 \
	        | sed "s/^/$$class /" || exit 1; \
	done | tee $(CLASS_DIR)/record.txt
