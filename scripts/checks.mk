# The project's own checks, beside the sign-off command

CHECKS_DIR = build/checks
CHECK_CASES = tests/cases/checks
CHECK_SIMULATE = sh tools/simulate.sh
CHECK_OUT = $(CHECKS_DIR)/$(@:check-%=%)
CHECK_LOG = $(CHECK_OUT).log

# Netlists and databases under check, each of which can be given on the command line
SCAN_NETLIST ?= $(FLOW_DIR)/4_stitch.v
RULES_DATABASE ?= $(FLOW_DIR)/5_place.odb
RULES_JUDGED ?= padding bands
ROUTED_DATABASE ?= $(FLOW_DIR)/final.odb
CLOCK_DATABASE ?= $(FLOW_DIR)/6_cts.odb
CLOCK_SPEF ?=

SCAN_SHIFT = $(PIN) python3 scripts/scan_shift.py --out $(CHECK_OUT) --simulate '$(CHECK_SIMULATE)' \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    --models $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v \
             tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
RESET_X = $(PIN) python3 scripts/reset_x.py --design $(DESIGN) --out $(CHECK_OUT) --simulate '$(CHECK_SIMULATE)' \
    --models tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
RULES = $(PIN) $(PNR_RUN) scripts/check_rules.tcl
CLOCK = $(PIN) $(PNR_RUN) scripts/check_clock.tcl

# Findings and verdict of a check, or the end of its log when it stopped early
FINDINGS = grep -E '^(padding|bands|clock|core_clk|chain [0-9]+:|[a-z_]+ unknown at|PASS|FAIL)' $(1) | tail -n 60; grep -qE '^(PASS|FAIL)' $(1) || tail -n 20 $(1)

# A layout check, its log kept
LAYOUT_CHECK = $(1) > $(CHECK_LOG) 2>&1; status=$$?; $(call FINDINGS,$(CHECK_LOG)); exit $$status

# A check given a bad input must fail, with the failure that the input was made for.
EXPECT_FAIL = if $(1) > $(CHECK_LOG) 2>&1; then tail -n 20 $(CHECK_LOG); \
        echo "$@: the check passed a bad input"; exit 1; fi; \
    $(call FINDINGS,$(CHECK_LOG)); \
    grep -qE '$(2)' $(CHECK_LOG) || { echo "$@: failed, but not on '$(2)'"; exit 1; }; \
    echo "$@: failed as it must"

.PHONY: checks checks-bad check-scan check-scan-bad check-reset check-reset-bad \
        check-rules check-rules-routed check-rules-bad check-clock check-clock-bad check-path-record-bad check-def-wires-bad

checks: check-scan check-reset check-rules check-clock check-floorplan

checks-bad: check-scan-bad check-reset-bad check-rules-bad check-clock-bad check-floorplan-bad check-path-record-bad \
    check-def-wires-bad

# Scan shift through every chain of a netlist
check-scan: stitch
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST)

check-scan-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,$(SCAN_SHIFT) --netlist $(CHECK_CASES)/scan_bad.v --top scan_bad,chain 0: 129 of 129 bits wrong)

# Four-state reset of the RTL
check-reset:
	$(RESET_X)

check-reset-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,$(RESET_X) --patch $(CHECK_CASES)/reset_bad.patch,^m_axis_tvalid unknown)

# Manufacturability rules; the clock layers are judged on the routed database only
check-rules: place
	@mkdir -p $(CHECKS_DIR)
	@$(call LAYOUT_CHECK,RULES_DATABASE=$(RULES_DATABASE) RULES_JUDGED='$(RULES_JUDGED)' $(RULES))

check-rules-routed:
	@mkdir -p $(CHECKS_DIR)
	@$(call LAYOUT_CHECK,RULES_DATABASE=$(ROUTED_DATABASE) RULES_JUDGED='padding bands clock' $(RULES))

check-rules-bad: place
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,RULES_DATABASE=$(CHECK_CASES)/rules_bad.def RULES_JUDGED='padding bands clock' $(RULES),^FAIL.*padding 2 exceptions.*bands 2 exceptions.*clock 1 exceptions)
	@$(call EXPECT_FAIL,RULES_DATABASE=$(FLOW_DIR)/5_place.odb RULES_JUDGED='padding bands clock' $(RULES),clock asked for but not judged)

# Clock tree of core_clk and the SLVT share
check-clock:
	@mkdir -p $(CHECKS_DIR)
	@$(call LAYOUT_CHECK,CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC='$(SDC)' $(CLOCK))

check-clock-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,CLOCK_DATABASE=$(CHECK_CASES)/clock_bad.def CLOCK_SDC=$(CHECK_CASES)/clock_bad.sdc $(CLOCK),^core_clk: skew [0-9.]+ ps$$)

# The path summary of the run records must stop on a report that it can't read.
check-path-record-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,python3 scripts/path_record.py $(CHECK_CASES)/paths_bad.txt --count 1,no slack for the path)

# The release 1.2 route stage's splice check must fail where a net that was not routed again
# has other wiring after the splice (here a held net moved by one track).
check-def-wires-bad:
	@mkdir -p $(CHECKS_DIR)
	@$(call EXPECT_FAIL,python3 scripts/def_wires.py compare --spliced $(CHECK_CASES)/def_wires/spliced_bad.def \
	    --routed $(CHECK_CASES)/def_wires/routed.def --base $(CHECK_CASES)/def_wires/base.def \
	    --nets $(CHECK_CASES)/def_wires/nets.txt,^net held: entry differs)
