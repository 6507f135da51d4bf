# Release 1.1 ECO: the patched sources, their synthesis and the ECO stages on the routed database

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO_CONFIG := signoff/rawang_dsp_eco.toml

.PHONY: eco-src

# Copies of the release 1.0 sources with the patches applied, design.json pointing at them,
# and the cases written again by the patched generator
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)); do \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC)
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases > /dev/null

ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_STAGE := python3 scripts/stage.py --stamps $(ECO_STAMPS)
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))" 2>/dev/null)
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-synth

# Synthesis of the patched RTL with the release script and settings
eco-synth: eco-src
	RTL_FILES='$(ECO_RTL)' SYNTH_DIR=$(ECO_DIR)/synth DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    $(ECO_STAGE) synth --inputs $(ECO_RTL) $(SDC) /opt/signoff/sdc.tcl $(TOOL_FILES) \
	    --env DONT_USE_CELLS RTL_FILES SYNTH_DIR --outputs $(ECO_NETLIST) --log $(ECO_LOGS)/synth.log -- $(PIN) $(SYNTH_RUN)
	$(SYNTH_LOG_CHECK) $(ECO_LOGS)/synth.log

# Layout stages on the routed release 1.0 database, each saving its own
ECO_START = $(FLOW_DIR)/final.odb
ECO_ENV = ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ECO_COMMON = $(FLOW_COMMON)
ECO_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
    OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

.PHONY: eco-cones eco-netlist eco-place eco-route eco-clear eco-repair eco-fill eco-gds eco-layout

eco-cones: eco-synth fill
	$(ECO_STAGE) cones --inputs $(FLOW_DIR)/final.v $(ECO_NETLIST) scripts/eco_cones.py \
	    --outputs $(ECO_DIR)/cones/edits.tcl $(ECO_DIR)/cones/summary.json --log $(ECO_LOGS)/cones.log -- \
	    $(PIN) python3 scripts/eco_cones.py --routed $(FLOW_DIR)/final.v --patched $(ECO_NETLIST) \
	    --liberty $(ECO_LIBERTY) --tcl $(ECO_DIR)/cones/edits.tcl --summary $(ECO_DIR)/cones/summary.json

eco-netlist: eco-cones
	$(ECO_ENV) $(ECO_STAGE) netlist --env ECO_DIR ECO_START DONT_USE_CELLS \
	    --inputs $(ECO_START) $(ECO_DIR)/cones/edits.tcl $(ECO_COMMON) eco/netlist.tcl \
	    --outputs $(ECO_DIR)/1_netlist.odb --log $(ECO_LOGS)/1_netlist.log -- $(PIN) $(PNR_RUN) eco/netlist.tcl

eco-place: eco-netlist
	$(ECO_ENV) $(ECO_STAGE) place --env ECO_DIR DONT_USE_CELLS \
	    --inputs $(ECO_DIR)/1_netlist.odb $(ECO_COMMON) flow/scan_order.tcl eco/settings.tcl eco/place.tcl \
	    --outputs $(ECO_DIR)/2_place.odb --log $(ECO_LOGS)/2_place.log -- $(PIN) $(PNR_RUN) eco/place.tcl

eco-route: eco-place
	@mkdir -p $(ECO_DIR)/reports
	$(ECO_ENV) ECO_ROUTE_FROM=2_place ECO_ROUTE_TO=3_route $(ECO_STAGE) route --env ECO_DIR DONT_USE_CELLS \
	    ECO_ROUTE_FROM ECO_ROUTE_TO --inputs $(ECO_DIR)/2_place.odb $(ECO_COMMON) eco/settings.tcl eco/route.tcl \
	    --outputs $(ECO_DIR)/3_route.odb --log $(ECO_LOGS)/3_route.log -- $(PIN) $(PNR_RUN) eco/route.tcl

eco-clear: eco-route
	$(ECO_ENV) ECO_HOOKS=tools/eco_hooks.tcl $(ECO_STAGE) clear --env ECO_DIR DONT_USE_CELLS ECO_HOOKS \
	    --inputs $(ECO_DIR)/3_route.odb $(ECO_COMMON) tools/eco_hooks.tcl eco/clear.tcl \
	    --outputs $(ECO_DIR)/3_clear.odb --log $(ECO_LOGS)/3_clear.log -- $(PIN) $(PNR_RUN) eco/clear.tcl

eco-repair: eco-clear
	$(TREE_ENV) $(ECO_ENV) $(ECO_STAGE) repair --env ECO_DIR DONT_USE_CELLS CORNERS \
	    --inputs $(ECO_DIR)/3_clear.odb $(ECO_COMMON) eco/repair.tcl \
	    --outputs $(ECO_DIR)/4_repair.odb --log $(ECO_LOGS)/4_repair.log -- $(PIN) $(PNR_RUN) eco/repair.tcl

eco-fill: eco-repair
	$(TREE_ENV) $(ECO_ENV) $(ECO_STAGE) fill --env ECO_DIR DONT_USE_CELLS CORNERS \
	    --inputs $(ECO_DIR)/4_repair.odb $(ECO_COMMON) flow/clock_report.tcl eco/fill.tcl \
	    --outputs $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef \
	    --log $(ECO_LOGS)/5_fill.log -- $(PIN) $(PNR_RUN) eco/fill.tcl

eco-gds: eco-fill
	$(ECO_STAGE) gds --inputs $(ECO_DIR)/final.def scripts/gds_merge.py --outputs $(ECO_DIR)/final.gds \
	    --log $(ECO_LOGS)/gds.log -- $(PIN) $(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LAYOUT_LEF) --gds $(CELL_GDS) \
	    --allow-empty fakeram_256x128 fakeram_256x64 --out $(ECO_DIR)/final.gds

eco-layout: eco-gds

# The patched testbench on the patched RTL, as the sign-off command runs it, and the model's own tests
.PHONY: eco-function signoff-eco
eco-function: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q model/test_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# Sign-off of the ECO layout, then the project's own checks on its netlist, RTL and database
signoff-eco: eco-gds
	$(PIN) signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rawang_dsp-eco; status=$$?; \
	$(MAKE) --no-print-directory check-scan check-rules-routed check-clock SCAN_NETLIST=$(ECO_DIR)/final.v \
	    CHECKS_DIR=build/checks/eco CLOCK_DATABASE=$(ECO_DIR)/final.odb CLOCK_SPEF=$(ECO_DIR)/final.spef \
	    ROUTED_DATABASE=$(ECO_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-reset DESIGN=$(ECO_SRC)/design.json CHECKS_DIR=build/checks/eco || status=1; \
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_scan.def --placed $(ECO_DIR)/final.def --legal || status=1; \
	exit $$status

# The [frozen] table of the ECO's sign-off lists the new flops and the swept gates. A rerun
# must give the committed file.
.PHONY: eco-frozen-config
eco-frozen-config: eco-fill
	python3 scripts/eco_frozen.py --added $(ECO_DIR)/added.txt --swept $(ECO_DIR)/swept.txt \
	    --start $(FLOW_DIR)/final.def --out $(ECO_DIR)/frozen.toml
	diff $(ECO_DIR)/frozen.toml signoff/rawang_dsp_eco.frozen.toml

# The layout of release 1.1 with the cells that the ECO added marked
.PHONY: eco-picture
eco-picture:
	cat $(ECO_DIR)/added.txt $(ECO_DIR)/repaired.txt > $(ECO_DIR)/all_added.txt
	$(PIN) $(PYTHON_EXE) scripts/floorplan_picture.py --def $(ECO_DIR)/final.def --lef $(LAYOUT_LEF) \
	    --mark $(ECO_DIR)/all_added.txt --mark-title "cells added by the release 1.1 ECO" --out doc/images/eco_1.1.png
