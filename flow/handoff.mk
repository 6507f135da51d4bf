# Hand-off views of the routed block

HANDOFF_DIR = build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STAGE = python3 scripts/stage.py --stamps $(HANDOFF_DIR)/stamps
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift

# Layout and mode constraints as the sign-off configuration names them
HANDOFF_CONFIG = python3 scripts/signoff_config.py $(SIGNOFF_CONFIG) $(1)
HANDOFF_DEF ?= $(shell $(call HANDOFF_CONFIG,files.def))
HANDOFF_GDS ?= $(shell $(call HANDOFF_CONFIG,files.gds))
HANDOFF_SDC = $(shell $(call HANDOFF_CONFIG,sdc.$(1)))

# The views wait for the flow's GDS. Views of another layout can be made without running
# the flow, for example: make handoff HANDOFF_FLOW= HANDOFF_DEF=build/flow/9_route.def
HANDOFF_FLOW ?= gds

HANDOFF_INPUTS = $(HANDOFF_DEF) flow/settings.tcl flow/setup.tcl $(TOOL_FILES)
HANDOFF_ENV = HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: handoff handoff-gds handoff-abstract $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODES:%=handoff-%) \
        check-handoff check-handoff-bad

handoff: handoff-gds handoff-abstract $(HANDOFF_CORNERS:%=handoff-%) $(HANDOFF_MODES:%=handoff-%) check-handoff

# GDS from the flow's merge of the same layout
handoff-gds: $(HANDOFF_FLOW)
	@test -n "$(HANDOFF_GDS)" || { echo "handoff-gds: $(SIGNOFF_CONFIG) names no GDS"; exit 1; }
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

# SPEF and timing model, one corner in each session, in the functional mode
$(HANDOFF_CORNERS:%=handoff-%): handoff-%: $(HANDOFF_FLOW)
	$(HANDOFF_ENV) CORNERS=$* SIGNOFF_MODE=func HANDOFF_SDC='$(call HANDOFF_SDC,func)' \
	    $(HANDOFF_STAGE) $* --env HANDOFF_DEF HANDOFF_DIR DONT_USE_CELLS CORNERS SIGNOFF_MODE HANDOFF_SDC \
	    --inputs $(HANDOFF_INPUTS) $(call HANDOFF_SDC,func) /opt/signoff/sdc.tcl flow/handoff_corner.tcl \
	    --outputs $(HANDOFF_DIR)/$(TOP)_$*.spef $(HANDOFF_DIR)/$(TOP)_$*.lib \
	    --log $(HANDOFF_LOGS)/$*.log -- $(PIN) $(PNR_RUN) flow/handoff_corner.tcl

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
