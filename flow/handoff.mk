# Hand-off views of the routed block

HANDOFF_DIR = build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STAGE = python3 scripts/stage.py --stamps $(HANDOFF_DIR)/stamps
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)-%))

# Layout and mode constraints as the sign-off configuration names them. The views of the
# 900 MHz release come from release 1.4's layout.
HANDOFF_SIGNOFF_CONFIG ?= $(G900_CONFIG)
HANDOFF_CONFIG = python3 scripts/signoff_config.py $(HANDOFF_SIGNOFF_CONFIG) $(1)
HANDOFF_DEF ?= $(shell $(call HANDOFF_CONFIG,files.def))
HANDOFF_GDS ?= $(shell $(call HANDOFF_CONFIG,files.gds))
HANDOFF_SDC = $(shell $(call HANDOFF_CONFIG,sdc.$(1)))

# The views wait for the flow's GDS. Views of another layout can be made without running
# the flow, for example: make handoff HANDOFF_FLOW= HANDOFF_DEF=build/flow/9_route.def
HANDOFF_FLOW ?= g900-flow-gds

HANDOFF_INPUTS = $(HANDOFF_DEF) flow/settings.tcl flow/setup.tcl $(TOOL_FILES)
HANDOFF_ENV = HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: handoff handoff-gds handoff-abstract $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODELS:%=handoff-%) \
        $(HANDOFF_MODES:%=handoff-%) check-handoff check-handoff-bad check-timing-model \
        $(HANDOFF_MODELS:%=check-timing-model-%) check-timing-model-bad

handoff: check-handoff-same-abstract handoff-gds handoff-abstract $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODELS:%=handoff-%) \
    $(HANDOFF_MODES:%=handoff-%) check-handoff check-timing-model check-timing-model-bad

# GDS from the flow's merge of the same layout
handoff-gds: $(HANDOFF_FLOW)
	@test -n "$(HANDOFF_GDS)" || { echo "handoff-gds: $(HANDOFF_SIGNOFF_CONFIG) names no GDS"; exit 1; }
	@test -f $(HANDOFF_GDS) || { echo "handoff-gds: $(HANDOFF_GDS) is missing"; exit 1; }
	@test ! $(HANDOFF_DEF) -nt $(HANDOFF_GDS) || { echo "handoff-gds: $(HANDOFF_GDS) is older than $(HANDOFF_DEF)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds

# LEF abstract, pin order and netlist
handoff-abstract: $(HANDOFF_FLOW)
	$(HANDOFF_ENV) $(HANDOFF_STAGE) abstract --env HANDOFF_DEF HANDOFF_DIR DONT_USE_CELLS \
	    --inputs $(HANDOFF_INPUTS) flow/rules.tcl flow/handoff_abstract.tcl \
	    --outputs $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_pins.csv $(HANDOFF_DIR)/$(TOP).v \
	    --log $(HANDOFF_LOGS)/abstract.log -- $(PIN) $(PNR_RUN) flow/handoff_abstract.tcl

# Parasitics, one corner in each session
$(HANDOFF_CORNERS:%=handoff-%): handoff-%: $(HANDOFF_FLOW)
	$(HANDOFF_ENV) CORNERS=$* $(HANDOFF_STAGE) $* --env HANDOFF_DEF HANDOFF_DIR DONT_USE_CELLS CORNERS \
	    --inputs $(HANDOFF_INPUTS) flow/handoff_corner.tcl --outputs $(HANDOFF_DIR)/$(TOP)_$*.spef \
	    --log $(HANDOFF_LOGS)/$*.log -- $(PIN) $(PNR_RUN) flow/handoff_corner.tcl

# Timing models, one mode at one corner in each session, for example handoff-shift-fast.
# Each waits only for the parasitics of its own corner.
MODEL_MODE = $(word 1,$(subst -, ,$(1)))
MODEL_CORNER = $(word 2,$(subst -, ,$(1)))
MODEL_LIB = $(HANDOFF_DIR)/$(TOP)_$(call MODEL_MODE,$(1))_$(call MODEL_CORNER,$(1)).lib

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_MODES:%=handoff-%-$(corner)): handoff-$(corner)))

$(HANDOFF_MODELS:%=handoff-%): handoff-%:
	$(HANDOFF_ENV) CORNERS=$(call MODEL_CORNER,$*) SIGNOFF_MODE=$(call MODEL_MODE,$*) \
	    HANDOFF_SDC='$(call HANDOFF_SDC,$(call MODEL_MODE,$*))' \
	    $(HANDOFF_STAGE) $* --env HANDOFF_DEF HANDOFF_DIR DONT_USE_CELLS CORNERS SIGNOFF_MODE HANDOFF_SDC \
	    --inputs $(HANDOFF_INPUTS) $(HANDOFF_DIR)/$(TOP)_$(call MODEL_CORNER,$*).spef \
	        $(call HANDOFF_SDC,$(call MODEL_MODE,$*)) /opt/signoff/sdc.tcl flow/handoff_sdc.tcl flow/handoff_model.tcl \
	    --outputs $(call MODEL_LIB,$*) --log $(HANDOFF_LOGS)/$*.log -- $(PIN) $(PNR_RUN) flow/handoff_model.tcl

# SDC of each mode, timed with both corners' parasitics
$(HANDOFF_MODES:%=handoff-%): handoff-%: $(HANDOFF_CORNERS:%=handoff-%)
	$(HANDOFF_ENV) CORNERS='$(HANDOFF_CORNERS)' SIGNOFF_MODE=$* HANDOFF_SDC='$(call HANDOFF_SDC,$*)' \
	    $(HANDOFF_STAGE) $* --env HANDOFF_DEF HANDOFF_DIR DONT_USE_CELLS CORNERS SIGNOFF_MODE HANDOFF_SDC \
	    --inputs $(HANDOFF_INPUTS) $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef) $(call HANDOFF_SDC,$*) \
	        /opt/signoff/sdc.tcl flow/handoff_mode.tcl \
	    --outputs $(HANDOFF_DIR)/$(TOP)_$*.sdc --log $(HANDOFF_LOGS)/$*.log -- $(PIN) $(PNR_RUN) flow/handoff_mode.tcl

# The abstract against the reserved bands and the netlist's ports
ABSTRACT_CHECK = python3 scripts/check_abstract.py --settings flow/settings.tcl \
    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-handoff: handoff-abstract
	$(ABSTRACT_CHECK) --lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DEF) --netlist $(HANDOFF_DIR)/$(TOP).v

# A small abstract with an obstruction across an M6 band and a port without a pin
check-handoff-bad:
	@mkdir -p $(HANDOFF_LOGS)
	@if $(ABSTRACT_CHECK) --lef tests/cases/checks/abstract_bad.lef --def tests/cases/checks/abstract_bad.def \
	        --netlist tests/cases/checks/abstract_bad.v > $(HANDOFF_LOGS)/check_bad.log 2>&1; then \
	    cat $(HANDOFF_LOGS)/check_bad.log; echo "check-handoff-bad: the check passed a bad abstract"; exit 1; \
	fi
	@cat $(HANDOFF_LOGS)/check_bad.log
	@grep -q '^M6: obstructed in reserved band' $(HANDOFF_LOGS)/check_bad.log && \
	    grep -q '^ports: no pin for scan_out\[1\]' $(HANDOFF_LOGS)/check_bad.log || \
	    { echo "check-handoff-bad: failed, but not on the faults of the bad abstract"; exit 1; }
	@echo "check-handoff-bad: failed as it must"

# The GDS against the abstract and the SRAM placements of the DEF
GDS_CHECK = $(PIN) $(PYTHON_EXE) scripts/check_gds.py --lef $(HANDOFF_DIR)/$(TOP).lef --def $(HANDOFF_DEF) \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --macro-lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_BAD = $(HANDOFF_DIR)/work/$(TOP)_bad.gds
GDS_BAD_LOG = $(HANDOFF_LOGS)/check_gds_bad.log

.PHONY: check-handoff-gds check-handoff-gds-bad
handoff: check-handoff-gds check-handoff-gds-bad

check-handoff-gds: handoff-gds handoff-abstract
	$(GDS_CHECK) --gds $(HANDOFF_DIR)/$(TOP).gds

# A copy of the GDS with the label of core_rst_n moved 1 um into the block, scan_en on M4
# instead of M5, and the reference of one control-store SRAM deleted
check-handoff-gds-bad: handoff-gds handoff-abstract
	@mkdir -p $(HANDOFF_LOGS) $(dir $(GDS_BAD))
	$(PIN) $(PYTHON_EXE) tests/cases/checks/gds_bad.py --gds $(HANDOFF_DIR)/$(TOP).gds --out $(GDS_BAD) \
	    --move-label core_rst_n 0 1 --pin-layer scan_en 40 --delete-sram u_control_store.u_cstore_ram_lo.u_macro
	@if $(GDS_CHECK) --gds $(GDS_BAD) > $(GDS_BAD_LOG) 2>&1; then \
	    cat $(GDS_BAD_LOG); echo "check-handoff-gds-bad: the check passed a bad GDS"; exit 1; \
	fi
	@cat $(GDS_BAD_LOG)
	@grep -q '^pin core_rst_n: the label at .* lies off the pin$$' $(GDS_BAD_LOG) && \
	    grep -qx 'pin scan_en: on M5 in the abstract, on M4 in the GDS' $(GDS_BAD_LOG) && \
	    grep -q '^sram u_control_store.u_cstore_ram_lo.u_macro: no reference of fakeram_256x64 ' $(GDS_BAD_LOG) && \
	    grep -q '^FAIL .*: 3 faults$$' $(GDS_BAD_LOG) || \
	    { echo "check-handoff-gds-bad: failed, but not on exactly the three planted faults"; exit 1; }
	@echo "check-handoff-gds-bad: failed as it must"

# Each timing model against flat timing of the routed netlist and SPEF at its corner. The
# tolerance (ps) is derived in doc/handoff.rst, under Timing model check.
TIMING_MODEL_TOLERANCE = 2.0
# A pessimistic arc may differ by up to 1% of its clock's period in the mode.
TIMING_MODEL_PESSIMISM_func = core_clk=11.1 hclk=33.3
TIMING_MODEL_PESSIMISM_shift = core_clk=100 hclk=100
TIMING_MODEL_CHECK = python3 scripts/check_timing_model.py --top $(TOP) --tolerance $(TIMING_MODEL_TOLERANCE) \
    --netlist $(HANDOFF_DIR)/$(TOP).v
TIMING_MODEL_FILES = flow/handoff_sdc.tcl scripts/check_timing_model.tcl scripts/check_timing_model.py /opt/signoff/sdc.tcl

check-timing-model: $(HANDOFF_MODELS:%=check-timing-model-%)

$(HANDOFF_MODELS:%=check-timing-model-%): check-timing-model-%: handoff-% handoff-abstract
	$(HANDOFF_STAGE) check-$* --inputs $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(call MODEL_CORNER,$*).spef \
	        $(call MODEL_LIB,$*) $(call HANDOFF_SDC,$(call MODEL_MODE,$*)) $(TIMING_MODEL_FILES) \
	    --outputs $(HANDOFF_DIR)/checks/$*/summary.csv --log $(HANDOFF_LOGS)/check_$*.log -- \
	    $(PIN) $(TIMING_MODEL_CHECK) --mode $(call MODEL_MODE,$*) --corner $(call MODEL_CORNER,$*) \
	        --pessimism $(TIMING_MODEL_PESSIMISM_$(call MODEL_MODE,$*)) \
	        --sdc $(call HANDOFF_SDC,$(call MODEL_MODE,$*)) --spef $(HANDOFF_DIR)/$(TOP)_$(call MODEL_CORNER,$*).spef \
	        --model $(call MODEL_LIB,$*) --out $(HANDOFF_DIR)/checks/$*
	@grep -E '^(  |PASS|FAIL|$(TOP))' $(HANDOFF_LOGS)/check_$*.log

# The functional model at SS with the hold arc of s_axis_tdata[0] to core_clk made 10 ps easier
TIMING_MODEL_BAD = $(HANDOFF_DIR)/checks/bad/$(TOP)_func_slow_bad.lib
TIMING_MODEL_BAD_LOG = $(HANDOFF_LOGS)/check_timing_model_bad.log

check-timing-model-bad: handoff-func-slow handoff-abstract
	@mkdir -p $(dir $(TIMING_MODEL_BAD)) $(HANDOFF_LOGS)
	python3 tests/cases/checks/timing_model_bad.py $(call MODEL_LIB,func-slow) $(TIMING_MODEL_BAD)
	@if $(PIN) $(TIMING_MODEL_CHECK) --mode func --corner slow --pessimism $(TIMING_MODEL_PESSIMISM_func) \
	        --sdc $(call HANDOFF_SDC,func) \
	        --spef $(HANDOFF_DIR)/$(TOP)_slow.spef --model $(TIMING_MODEL_BAD) --out $(dir $(TIMING_MODEL_BAD)) \
	        > $(TIMING_MODEL_BAD_LOG) 2>&1; then \
	    cat $(TIMING_MODEL_BAD_LOG); echo "check-timing-model-bad: the check passed a bad model"; exit 1; \
	fi
	@cat $(TIMING_MODEL_BAD_LOG)
	@grep -q '^over tolerance: hold core_clk s_axis_tdata\[0\] rise: .*difference +' $(TIMING_MODEL_BAD_LOG) && \
	    grep -q '^over tolerance: hold core_clk s_axis_tdata\[0\] fall: .*difference +' $(TIMING_MODEL_BAD_LOG) && \
	    grep -q '^FAIL .*: 2 of [0-9]* arcs over their bound, 0 other faults$$' $(TIMING_MODEL_BAD_LOG) || \
	    { echo "check-timing-model-bad: failed, but not on the altered arc"; exit 1; }
	@echo "check-timing-model-bad: failed as it must"

# The SoC's floorplan takes a release's abstract unchanged only if its LEF and pin order
# equal those of release 1.0, which are written again here from release 1.0's floorplan. Its
# abstract is the routed release 1.0 layout's, byte for byte (doc/handoff.rst).
RELEASE_1_0_DIR = build/handoff_1.0

.PHONY: check-handoff-same-abstract
check-handoff-same-abstract: handoff-abstract
	$(MAKE) --no-print-directory handoff-abstract HANDOFF_FLOW=floorplan HANDOFF_DEF=$(FLOW_DIR)/1_floorplan.def \
	    HANDOFF_DIR=$(RELEASE_1_0_DIR)
	cmp $(RELEASE_1_0_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef
	cmp $(RELEASE_1_0_DIR)/$(TOP)_pins.csv $(HANDOFF_DIR)/$(TOP)_pins.csv
	@echo "check-handoff-same-abstract: the LEF and the pin order equal release 1.0's"

# The comparison must fail on a copy of the release 1.0 LEF with core_rst_n moved by 0.5 um.
.PHONY: check-handoff-same-abstract-bad
handoff: check-handoff-same-abstract-bad

check-handoff-same-abstract-bad: check-handoff-same-abstract
	@mkdir -p $(HANDOFF_LOGS)
	perl -0pe 's/(PIN core_rst_n\b.*?RECT\s+)([0-9.]+)/$$1.sprintf("%.3f", $$2 + 0.5)/se' $(RELEASE_1_0_DIR)/$(TOP).lef \
	    > $(HANDOFF_LOGS)/moved_pin.lef
	@if cmp -s $(HANDOFF_LOGS)/moved_pin.lef $(RELEASE_1_0_DIR)/$(TOP).lef; then \
	    echo "check-handoff-same-abstract-bad: the planted fault changed nothing"; exit 1; fi
	@if cmp $(HANDOFF_LOGS)/moved_pin.lef $(HANDOFF_DIR)/$(TOP).lef; then \
	    echo "check-handoff-same-abstract-bad: the comparison passed a moved pin"; exit 1; fi
	@echo "check-handoff-same-abstract-bad: failed as it must"
