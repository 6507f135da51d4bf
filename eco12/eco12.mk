# Release 1.2 ECO: the register window decode, on the routed release 1.1 database

ECO12_DIR := build/eco12
ECO12_SRC := $(ECO12_DIR)/src
ECO12_PATCHES := eco12/rtl.patch eco12/model.patch eco12/tb.patch eco12/design.patch
ECO12_CONFIG := signoff/rawang_dsp_eco12.toml

.PHONY: eco12-src

# The release 1.0 sources with the 1.1 patches and then the 1.2 patches applied, design.json
# pointing at the copy, and the cases written again by the patched generator
eco12-src:
	rm -rf $(ECO12_SRC)
	mkdir -p $(ECO12_SRC)
	cp -r rtl tb model tests design.json $(ECO12_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)) $(wildcard $(ECO12_PATCHES)); do \
	    patch -s -p1 -d $(ECO12_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py $(ECO12_SRC)/design.json $(ECO12_SRC)
	cd $(ECO12_SRC) && python3 model/gen_cases.py --out tests/cases > /dev/null

# The patched testbench on the patched RTL, as the sign-off command runs it, and the model's own tests
.PHONY: eco12-function
eco12-function: eco12-src
	cd $(ECO12_SRC) && python3 -m pytest -q model/test_model.py
	signoff run $(ECO12_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco12_function

ECO12_STAMPS := $(ECO12_DIR)/stamps
ECO12_LOGS := $(ECO12_DIR)/logs
ECO12_STAGE := python3 scripts/stage.py --stamps $(ECO12_STAMPS)
ECO12_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO12_SRC)/design.json'))['files']))" 2>/dev/null)
ECO12_NETLIST = $(ECO12_DIR)/synth/$(TOP).v

# The transfer must stay a rectification of a few points. A larger edit means that the search
# found no points, and the plan is reviewed again before any layout is touched.
ECO12_MAX_CELLS := 100

.PHONY: eco12-synth eco12-cones eco12-netlist eco12-place eco12-route eco12-clear eco12-repair eco12-fill \
        eco12-gds eco12-layout

eco12-synth: eco12-src
	RTL_FILES='$(ECO12_RTL)' SYNTH_DIR=$(ECO12_DIR)/synth DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    $(ECO12_STAGE) synth --inputs $(ECO12_RTL) $(SDC) /opt/signoff/sdc.tcl $(TOOL_FILES) \
	    --env DONT_USE_CELLS RTL_FILES SYNTH_DIR --outputs $(ECO12_NETLIST) --log $(ECO12_LOGS)/synth.log -- $(PIN) $(SYNTH_RUN)
	$(SYNTH_LOG_CHECK) $(ECO12_LOGS)/synth.log

# Rectification points on the routed release 1.1 netlist. Random patterns can miss a rare
# input on which a point is wrong, so each counterexample that the equivalence stage found for
# an earlier edit is kept in eco12/counterexamples and joins the patterns.
ECO12_COUNTEREXAMPLES := $(sort $(wildcard eco12/counterexamples/*.txt))
eco12-cones: eco12-synth eco-fill
	$(ECO12_STAGE) cones --inputs $(ECO_DIR)/final.v $(ECO12_NETLIST) scripts/eco_cones.py scripts/eco_rectify.py \
	    $(ECO12_COUNTEREXAMPLES) \
	    --outputs $(ECO12_DIR)/cones/edits.tcl $(ECO12_DIR)/cones/summary.json --log $(ECO12_LOGS)/cones.log -- \
	    $(PIN) python3 scripts/eco_rectify.py --routed $(ECO_DIR)/final.v --patched $(ECO12_NETLIST) \
	    --liberty $(ECO_LIBERTY) --max-cells $(ECO12_MAX_CELLS) --counterexample $(ECO12_COUNTEREXAMPLES) \
	    --tcl $(ECO12_DIR)/cones/edits.tcl --summary $(ECO12_DIR)/cones/summary.json

# Layout stages on the routed release 1.1 database, with the release 1.1 stage scripts
ECO12_START = $(ECO_DIR)/final.odb
ECO12_ENV = ECO_DIR=$(ECO12_DIR) ECO_START=$(ECO12_START) DONT_USE_CELLS='$(FLOW_DONT_USE)'

eco12-netlist: eco12-cones
	$(ECO12_ENV) $(ECO12_STAGE) netlist --env ECO_DIR ECO_START DONT_USE_CELLS \
	    --inputs $(ECO12_START) $(ECO12_DIR)/cones/edits.tcl $(ECO_COMMON) eco/netlist.tcl \
	    --outputs $(ECO12_DIR)/1_netlist.odb --log $(ECO12_LOGS)/1_netlist.log -- $(PIN) $(PNR_RUN) eco/netlist.tcl

# The netlist stage's database proven equal to the patched synthesized netlist before any
# cell is placed. On a difference, make eco12-counterexample keeps it for the next search.
.PHONY: eco12-equiv eco12-counterexample
eco12-equiv: eco12-netlist
	$(ECO12_STAGE) equiv --inputs $(ECO12_DIR)/1_netlist.odb $(ECO12_NETLIST) eco12/netlist_verilog.tcl \
	    $(TOOL_FILES) $(TOOL_FILES_ECO12) scripts/remove_port.py --outputs $(ECO12_DIR)/equiv/netlist.v \
	    --log $(ECO12_LOGS)/equiv.log -- $(PIN) sh -c "mkdir -p $(ECO12_DIR)/equiv && ECO_DIR=$(ECO12_DIR) $(PNR_RUN) eco12/netlist_verilog.tcl && \
	    $(EQUIV_NETLISTS_RUN) $(ECO12_NETLIST) $(ECO12_DIR)/equiv/netlist.v $(ECO12_DIR)/equiv/work"

eco12-counterexample:
	$(COUNTEREXAMPLE_RUN) $(ECO12_DIR)/equiv/work/report.json \
	    eco12/counterexamples/$$(printf %02d $$(( $(words $(ECO12_COUNTEREXAMPLES)) + 1 ))).txt

eco12-place: eco12-equiv
	$(ECO12_ENV) $(ECO12_STAGE) place --env ECO_DIR DONT_USE_CELLS \
	    --inputs $(ECO12_DIR)/1_netlist.odb $(ECO_COMMON) flow/scan_order.tcl eco/settings.tcl eco/place.tcl \
	    --outputs $(ECO12_DIR)/2_place.odb --log $(ECO12_LOGS)/2_place.log -- $(PIN) $(PNR_RUN) eco/place.tcl

# The route of release 1.1 moved about eight untouched nets for each net that it routed. Here
# the touched nets are routed in a scratch design in which every other net is held as special
# wiring (eco12/route_held.tcl), and their wiring is then copied into the placed database and
# checked: each routed net as the scratch design has it, every other net as placed.
ECO12_ROUTE_SCRIPTS := eco12/route_prepare.tcl eco12/route_held.tcl eco12/route_splice.tcl scripts/def_wires.py
ECO12_ROUTE_DIR := $(ECO12_DIR)/route
eco12-route: eco12-place
	@mkdir -p $(ECO12_DIR)/reports
	$(ECO12_ENV) ECO_HOOKS=tools/eco_hooks.tcl $(ECO12_STAGE) route --env ECO_DIR DONT_USE_CELLS ECO_HOOKS \
	    --inputs $(ECO12_DIR)/2_place.odb $(ECO_COMMON) eco/settings.tcl tools/eco_hooks.tcl $(ECO12_ROUTE_SCRIPTS) \
	    --outputs $(ECO12_DIR)/3_route.odb --log $(ECO12_LOGS)/3_route.log -- $(PIN) sh -c "\
	    $(PNR_RUN) eco12/route_prepare.tcl && $(PNR_RUN) eco12/route_held.tcl && \
	    python3 scripts/def_wires.py tcl --routed $(ECO12_ROUTE_DIR)/scratch.def --base $(ECO12_ROUTE_DIR)/placed.def \
	        --nets $(ECO12_ROUTE_DIR)/routed.txt --out $(ECO12_ROUTE_DIR)/wires.tcl && \
	    $(PNR_RUN) eco12/route_splice.tcl && \
	    python3 scripts/def_wires.py compare --spliced $(ECO12_ROUTE_DIR)/spliced.def \
	        --routed $(ECO12_ROUTE_DIR)/scratch.def --base $(ECO12_ROUTE_DIR)/placed.def --nets $(ECO12_ROUTE_DIR)/routed.txt"

eco12-clear: eco12-route
	$(ECO12_ENV) ECO_HOOKS=tools/eco_hooks.tcl $(ECO12_STAGE) clear --env ECO_DIR DONT_USE_CELLS ECO_HOOKS \
	    --inputs $(ECO12_DIR)/3_route.odb $(ECO_COMMON) tools/eco_hooks.tcl eco/clear.tcl \
	    --outputs $(ECO12_DIR)/3_clear.odb --log $(ECO12_LOGS)/3_clear.log -- $(PIN) $(PNR_RUN) eco/clear.tcl

eco12-repair: eco12-clear
	$(TREE_ENV) $(ECO12_ENV) $(ECO12_STAGE) repair --env ECO_DIR DONT_USE_CELLS CORNERS \
	    --inputs $(ECO12_DIR)/3_clear.odb $(ECO_COMMON) eco/repair.tcl \
	    --outputs $(ECO12_DIR)/4_repair.odb --log $(ECO12_LOGS)/4_repair.log -- $(PIN) $(PNR_RUN) eco/repair.tcl

eco12-fill: eco12-repair
	$(TREE_ENV) $(ECO12_ENV) $(ECO12_STAGE) fill --env ECO_DIR DONT_USE_CELLS CORNERS \
	    --inputs $(ECO12_DIR)/4_repair.odb $(ECO_COMMON) flow/clock_report.tcl eco/fill.tcl \
	    --outputs $(ECO12_DIR)/final.odb $(ECO12_DIR)/final.def $(ECO12_DIR)/final.v $(ECO12_DIR)/final.spef \
	    --log $(ECO12_LOGS)/5_fill.log -- $(PIN) $(PNR_RUN) eco/fill.tcl

eco12-gds: eco12-fill
	$(ECO12_STAGE) gds --inputs $(ECO12_DIR)/final.def scripts/gds_merge.py --outputs $(ECO12_DIR)/final.gds \
	    --log $(ECO12_LOGS)/gds.log -- $(PIN) $(PYTHON_EXE) scripts/gds_merge.py --def $(ECO12_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LAYOUT_LEF) --gds $(CELL_GDS) \
	    --allow-empty fakeram_256x128 fakeram_256x64 --out $(ECO12_DIR)/final.gds

eco12-layout: eco12-gds

# The [frozen] table of the 1.2 sign-off lists the swept gates. A rerun must give the committed file.
.PHONY: eco12-frozen-config
eco12-frozen-config: eco12-netlist
	python3 eco12/frozen.py --swept $(ECO12_DIR)/swept.txt --start $(ECO_DIR)/final.def --out $(ECO12_DIR)/frozen.toml
	diff $(ECO12_DIR)/frozen.toml signoff/rawang_dsp_eco12.frozen.toml

# Sign-off of the 1.2 layout, then the project's own checks on its netlist, RTL and database
.PHONY: signoff-eco12
signoff-eco12: eco12-gds
	$(PIN) signoff run $(ECO12_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rawang_dsp-eco12; status=$$?; \
	$(MAKE) --no-print-directory check-scan check-rules-routed check-clock SCAN_NETLIST=$(ECO12_DIR)/final.v \
	    CHECKS_DIR=build/checks/eco12 CLOCK_DATABASE=$(ECO12_DIR)/final.odb CLOCK_SPEF=$(ECO12_DIR)/final.spef \
	    ROUTED_DATABASE=$(ECO12_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-reset DESIGN=$(ECO12_SRC)/design.json CHECKS_DIR=build/checks/eco12 || status=1; \
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/2_scan.def --placed $(ECO12_DIR)/final.def --legal || status=1; \
	$(MAKE) --no-print-directory eco12-frozen-config || status=1; \
	exit $$status

# The layout of release 1.2 with the cells that its ECO added marked
.PHONY: eco12-picture
eco12-picture:
	cat $(ECO12_DIR)/added.txt $(ECO12_DIR)/repaired.txt > $(ECO12_DIR)/all_added.txt
	$(PIN) $(PYTHON_EXE) scripts/floorplan_picture.py --def $(ECO12_DIR)/final.def --lef $(LAYOUT_LEF) \
	    --mark $(ECO12_DIR)/all_added.txt --mark-title "cells added by the release 1.2 ECO" --out doc/images/eco_1.2.png

# Hand mutants of the new write decode, which the drawn mutants of the sign-off may miss
.PHONY: eco12-decode-mutants
eco12-decode-mutants: eco12-src
	$(PIN) scripts/decode_mutants.sh
