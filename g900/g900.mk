# Release 1.4: the 900 MHz speed grade, release 1.2's function with the host bridge's core reset
# answered on the core side, laid out from its RTL in release 1.0's outline and pins

G900_DIR := build/g900
G900_SRC := $(G900_DIR)/src
G900_FLOW := $(G900_DIR)/flow
G900_CONFIG := signoff/rawang_dsp_g900.toml
# The release's RTL change over release 1.2, which release 2.2 carries too
G900_RTL_PATCH := g900/rtl.patch

.PHONY: g900-src g900-function

# Release 1.2's sources (release 1.0's with the 1.1 and 1.2 patches) with the bridge change, and
# the cases written again by the model. The bench, the model and the cases are release 1.2's.
# The copy is written aside and synchronized by content, as for release 2.2.
g900-src:
	@mkdir -p $(G900_DIR)
	set -e; work=$$(mktemp -d $(G900_DIR)/src.XXXXXX); \
	mkdir -p $$work/src; \
	cp -r rtl tb model tests design.json $$work/src/; \
	for patch in $(ECO_PATCHES) $(ECO12_PATCHES) $(G900_RTL_PATCH); do patch -s -p1 -d $$work/src --no-backup-if-mismatch < $$patch; done; \
	python3 scripts/relocate_design.py $$work/src/design.json $(G900_SRC); \
	(cd $$work/src && python3 model/gen_cases.py --out tests/cases > /dev/null); \
	mkdir -p $(G900_SRC); \
	rsync -a --checksum --delete $$work/src/ $(G900_SRC)/; \
	rm -rf $$work

# Release 1.2's bench on the 1.4 RTL, as the sign-off command runs it, and the model's own tests
g900-function: g900-src
	cd $(G900_SRC) && python3 -m pytest -q model/test_model.py
	signoff run $(G900_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/g900_function

# Any target of the main flow on the 1.4 sources: make g900-flow-place, g900-flow-gds, ...
# The layout has its own build folder and checks folder, and the flow's own constraints and
# settings. Every flow target waits for release 1.0's floorplan, whose pins it copies.
G900_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G900_SRC)/design.json'))['files']))" 2>/dev/null)
G900_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(G900_FLOW) DESIGN=$(G900_SRC)/design.json \
    RTL_FILES='$(G900_RTL)' RTL_INCLUDES= SIGNOFF_CONFIG=$(G900_CONFIG) CHECKS_DIR=build/checks/g900 \
    PIN_REFERENCE_DEF=$(FLOW_DIR)/1_floorplan.def

g900-flow-%: g900-src floorplan
	$(if $(strip $(G900_RTL)),,$(error no RTL files in $(G900_SRC)/design.json))
	$(G900_MAKE) $*

.PHONY: g900-check-pins
g900-check-pins: floorplan g900-flow-floorplan
	python3 scripts/compare_pins.py $(FLOW_DIR)/1_floorplan.def $(G900_FLOW)/1_floorplan.def

# The picture of the 1.4 layout
.PHONY: g900-picture
g900-picture:
	$(PIN) $(PYTHON_EXE) scripts/floorplan_picture.py --def $(G900_FLOW)/final.def --lef $(LAYOUT_LEF) --out doc/images/g900.png
