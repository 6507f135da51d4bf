# Release 2.2: the 1 GHz speed grade, release 1.4's function closed from RTL to sign-off at
# 1.000 ns in release 1.0's outline and pins

G1000_DIR := build/g1000
G1000_SRC := $(G1000_DIR)/src
G1000_REF := $(G1000_DIR)/ref
G1000_FLOW := $(G1000_DIR)/flow
G1000_CONFIG := signoff/rawang_dsp_g1000.toml
G1000_SDC := constraints/grade_1000.sdc constraints/rawang_dsp.sdc
# The speed grade's RTL change, over release 1.4's sources
G1000_RTL_PATCH := $(wildcard g1000/rtl.patch)
# Flow settings of the speed grade, read over flow/settings.tcl
G1000_SETTINGS ?= $(wildcard g1000/settings.tcl)

.PHONY: g1000-src g1000-function

# Release 1.4's sources (release 1.0's with the 1.1, 1.2 and 1.4 patches), kept as the reference
# of the equivalence in $(G1000_REF); then the speed grade's RTL change and its design.json, and
# the cases written again by the model. The bench, the model and the cases are release 1.2's.
# The copy is written aside and synchronized by content, so that runs beside each other never
# see a file missing or rewritten with the same text.
g1000-src:
	@mkdir -p $(G1000_DIR)
	set -e; work=$$(mktemp -d $(G1000_DIR)/src.XXXXXX); \
	mkdir -p $$work/src $$work/ref; \
	cp -r rtl tb model tests design.json $$work/src/; \
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES) $(G900_RTL_PATCH); do patch -s -p1 -d $$work/src --no-backup-if-mismatch < $$patch; done; \
	cp -r $$work/src/rtl $$work/src/design.json $$work/ref/; \
	python3 scripts/relocate_design.py $$work/ref/design.json $(G1000_REF); \
	for patch in $(G1000_RTL_PATCH) g1000/design.patch; do patch -s -p1 -d $$work/src --no-backup-if-mismatch < $$patch; done; \
	python3 scripts/relocate_design.py $$work/src/design.json $(G1000_SRC); \
	(cd $$work/src && python3 model/gen_cases.py --out tests/cases > /dev/null); \
	mkdir -p $(G1000_SRC) $(G1000_REF); \
	rsync -a --checksum --delete $$work/src/ $(G1000_SRC)/; \
	rsync -a --checksum --delete $$work/ref/ $(G1000_REF)/; \
	rm -rf $$work

# Release 1.2's bench on the 2.2 RTL, as the sign-off command runs it, and the model's own tests
g1000-function: g1000-src
	cd $(G1000_SRC) && python3 -m pytest -q model/test_model.py
	signoff run $(G1000_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/g1000_function

# Any target of the main flow on the speed grade: make g1000-flow-place, g1000-flow-gds, ...
# The layout has its own build folder, constraints and settings.
# The file lists are given, since the calling make exports its own.
G1000_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G1000_SRC)/design.json'))['files']))" 2>/dev/null)
G1000_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(G1000_FLOW) DESIGN=$(G1000_SRC)/design.json \
    RTL_FILES='$(G1000_RTL)' RTL_INCLUDES= SDC='$(G1000_SDC)' GRADE_SETTINGS='$(G1000_SETTINGS)' \
    SIGNOFF_CONFIG=$(G1000_CONFIG) CHECKS_DIR=build/checks/g1000 PIN_REFERENCE_DEF=$(FLOW_DIR)/1_floorplan.def

# Every flow target of the grade waits for release 1.0's floorplan, whose pins it copies.
g1000-flow-%: g1000-src floorplan
	$(if $(strip $(G1000_RTL)),,$(error no RTL files in $(G1000_SRC)/design.json))
	$(G1000_MAKE) $*

# A drop-in keeps release 1.0's pins: the speed grade's floorplan against release 1.0's, as
# soon as both floorplans stand
.PHONY: g1000-check-pins g1000-check-pins-bad
g1000-check-pins: floorplan g1000-flow-floorplan
	python3 scripts/compare_pins.py $(FLOW_DIR)/1_floorplan.def $(G1000_FLOW)/1_floorplan.def

g1000-check-pins-bad: floorplan g1000-flow-floorplan
	@mkdir -p $(CHECKS_DIR)
	sed -f tests/cases/checks/moved_pin.sed $(G1000_FLOW)/1_floorplan.def > $(CHECKS_DIR)/moved_pin.def
	@$(call EXPECT_FAIL,python3 scripts/compare_pins.py $(FLOW_DIR)/1_floorplan.def $(CHECKS_DIR)/moved_pin.def,^pin m_axis_tvalid: )

# Release 2.2's synthesized netlist against release 1.4's, registers paired by name. Each
# netlist is proved against its own RTL by synthesis and by the equivalence stage, so this
# proves the 2.2 RTL equal to the 1.4 RTL at every register and port.
.PHONY: g1000-equiv
g1000-equiv: g900-flow-synth g1000-flow-synth
	python3 scripts/stage.py --stamps $(G1000_DIR)/stamps equiv-1.4 --inputs $(G900_FLOW)/synth/$(TOP).v $(G1000_FLOW)/synth/$(TOP).v $(TOOL_FILES) $(TOOL_FILES_ECO12) \
	    scripts/remove_port.py --log $(G1000_DIR)/logs/equiv_1.3.log -- \
	    $(PIN) $(EQUIV_NETLISTS_RUN) $(G900_FLOW)/synth/$(TOP).v $(G1000_FLOW)/synth/$(TOP).v $(G1000_DIR)/equiv_1.3

# Unit benches of the grade's new logic, on the 2.2 sources
.PHONY: g1000-unit
g1000-unit: g1000-src
	$(PIN) bash tests/unit/g1000_mac/run.sh
	$(PIN) bash tests/unit/g1000_seq/run.sh

# The same unit benches in the project's simulator, in four states (tools/unit_sim.sh), and
# the MAC bench there on a copy of the lane with row 7's negate bit dropped, which must fail
G1000_UNIT_SIM = $(UNIT_SIM)
G1000_UNIT_COMMON = tb/models/ICGx1_ASAP7_75t_L.sv $(G1000_SRC)/rtl/clock_gate.sv $(G1000_SRC)/rtl/prefix_adder.sv
.PHONY: g1000-unit-sim g1000-unit-sim-bad
g1000-unit-sim: g1000-src
	$(G1000_UNIT_SIM) $(G1000_DIR)/unit_sim mac_tb mac_tb '^UNIT PASS$$' $(G1000_UNIT_COMMON) $(G1000_SRC)/rtl/mac_lane.sv tests/unit/g1000_mac/mac_tb.sv
	$(G1000_UNIT_SIM) $(G1000_DIR)/unit_sim stream_out_tb stream_out_tb '^stream_out: .*, 0 errors$$' $(G1000_UNIT_COMMON) $(G1000_SRC)/rtl/stream_out.sv tests/unit/g1000_seq/stream_out_tb.sv
	$(G1000_UNIT_SIM) $(G1000_DIR)/unit_sim csr_tb csr_tb '^csr: .*, 0 errors$$' $(G1000_UNIT_COMMON) $(G1000_SRC)/rtl/csr.sv tests/unit/g1000_seq/csr_tb.sv
	$(G1000_UNIT_SIM) $(G1000_DIR)/unit_sim sequencer_tb sequencer_tb '^sequencer: .*, 0 errors$$' $(G1000_UNIT_COMMON) $(G1000_SRC)/rtl/sequencer.sv tests/unit/g1000_seq/sequencer_tb.sv

g1000-unit-sim-bad: g1000-src
	@mkdir -p $(CHECKS_DIR)/mac_row7
	sed -f tests/cases/checks/mac_row7.sed $(G1000_SRC)/rtl/mac_lane.sv > $(CHECKS_DIR)/mac_row7/mac_lane.sv
	@! cmp -s $(G1000_SRC)/rtl/mac_lane.sv $(CHECKS_DIR)/mac_row7/mac_lane.sv || { echo "$@: the mutant changed nothing"; exit 1; }
	@$(call EXPECT_FAIL,$(G1000_UNIT_SIM) $(CHECKS_DIR)/mac_row7 mac_tb mac_tb '^UNIT PASS$$' $(G1000_UNIT_COMMON) $(CHECKS_DIR)/mac_row7/mac_lane.sv tests/unit/g1000_mac/mac_tb.sv,^UNIT FAIL [0-9]+ mismatches)

# The README's picture of the 2.2 layout
.PHONY: g1000-picture
g1000-picture:
	$(PIN) $(PYTHON_EXE) scripts/floorplan_picture.py --def $(G1000_FLOW)/final.def --lef $(LAYOUT_LEF) --out doc/images/g1000.png

# Hand-off views of release 2.2, with its RTL as plain source files. The timing models may be
# pessimistic by 1% of the 1 GHz period. make handoff writes them beside release 1.4's.
G1000_HANDOFF_DIR := build/handoff_2.2
.PHONY: g1000-handoff
g1000-handoff: g1000-src
	$(MAKE) --no-print-directory handoff HANDOFF_SIGNOFF_CONFIG=$(G1000_CONFIG) HANDOFF_DIR=$(G1000_HANDOFF_DIR) \
	    HANDOFF_FLOW=g1000-flow-gds TIMING_MODEL_PESSIMISM_func='core_clk=10.0 hclk=33.3' G1000_HANDOFF_NESTED=1
	rm -rf $(G1000_HANDOFF_DIR)/rtl
	mkdir -p $(G1000_HANDOFF_DIR)/rtl
	cp $(G1000_RTL) $(G1000_HANDOFF_DIR)/rtl/
	python3 -c "import json; print('\n'.join(f.rsplit('/', 1)[1] for f in json.load(open('$(G1000_SRC)/design.json'))['files']))" \
	    > $(G1000_HANDOFF_DIR)/rtl/files.txt

ifeq ($(G1000_HANDOFF_NESTED),)
handoff: g1000-handoff
endif
