DESIGN := hematite_acq
CONFIG := signoff/$(DESIGN).toml
SIGNOFF := signoff run -j 8
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk

.PHONY: all check synth floorplan place equivalence equivalence-synth equivalence-place early check-floorplan check-floorplan-cases bench clean FORCE
.DELETE_ON_ERROR:

all: place equivalence

# INPUT STAMPS
# A stamp is rewritten only when the hashes of its inputs or its command change, so every stage below reruns on
# content and never on file dates. A stamp's prerequisites other than FORCE are built first.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@echo '$(STAMP_COMMAND_$*)' '$(TOOL_VERSIONS)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
STAMP_INPUTS_synth = design.json $(SOURCES) constraints/func.sdc $(SYNTH_SCRIPT) scripts/merge_clock_gates.py
STAMP_COMMAND_synth = $(SYNTH_COMMAND)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SOURCES))
	$(call count_units,$(SYNTH_DIR),$(SOURCES))

synth: $(SYNTH_NETLIST)

# FLOORPLAN
LAYOUT_DIR := $(BUILD)/layout
FLOORPLAN_DB := $(LAYOUT_DIR)/floorplan.odb
FLOORPLAN_SCRIPTS = flow/config.tcl flow/load.tcl flow/floorplan.tcl flow/spares.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
STAMP_INPUTS_floorplan = $(SYNTH_NETLIST) constraints/func.sdc $(FLOORPLAN_SCRIPTS)
STAMP_COMMAND_floorplan = $(LAYOUT_COMMAND) flow/floorplan.tcl
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha
	mkdir -p $(LAYOUT_DIR)
	NETLIST=$(SYNTH_NETLIST) BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/floorplan.tcl,$(LAYOUT_DIR)/floorplan.log)

floorplan: $(FLOORPLAN_DB)

# PLACEMENT
PLACE_DB := $(LAYOUT_DIR)/place.odb
PLACE_DEF := $(LAYOUT_DIR)/place.def
PLACE_NETLIST := $(LAYOUT_DIR)/place.v
STAMP_INPUTS_place = $(FLOORPLAN_DB) constraints/func.sdc $(FLOORPLAN_SCRIPTS) flow/place.tcl
STAMP_COMMAND_place = $(LAYOUT_COMMAND) flow/place.tcl
$(STAMPS)/place.sha: $(FLOORPLAN_DB)

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(STAMPS)/place.sha
	NETLIST=$(SYNTH_NETLIST) BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/place.tcl,$(LAYOUT_DIR)/place.log)

place: $(PLACE_DEF)

# EQUIVALENCE
EQUIVALENCE_DIR := $(BUILD)/equivalence
STAMP_INPUTS_equivalence-synth = design.json $(SOURCES) $(SYNTH_NETLIST) $(EQUIVALENCE_SCRIPT)
STAMP_COMMAND_equivalence-synth = $(EQUIVALENCE_COMMAND)
$(STAMPS)/equivalence-synth.sha: $(SYNTH_NETLIST)
STAMP_INPUTS_equivalence-place = design.json $(SOURCES) $(PLACE_NETLIST) $(EQUIVALENCE_SCRIPT)
STAMP_COMMAND_equivalence-place = $(EQUIVALENCE_COMMAND)
$(STAMPS)/equivalence-place.sha: $(PLACE_NETLIST)

$(EQUIVALENCE_DIR)/synth.pass: $(STAMPS)/equivalence-synth.sha
	@mkdir -p $(@D)
	$(call prove,--netlist $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/stages --work $(EQUIVALENCE_DIR)/synth)
	@touch $@

$(EQUIVALENCE_DIR)/place.pass: $(STAMPS)/equivalence-place.sha
	@mkdir -p $(@D)
	$(call prove,--netlist $(PLACE_NETLIST) --hints $(SYNTH_DIR)/stages --scan --work $(EQUIVALENCE_DIR)/place)
	@touch $@

equivalence-synth: $(EQUIVALENCE_DIR)/synth.pass
equivalence-place: $(EQUIVALENCE_DIR)/place.pass
equivalence: equivalence-synth equivalence-place

# CHECKS
# The early run judges the constraints on the placed design, in every mode and corner, with ideal clocks.
early: $(PLACE_DEF)
	$(SIGNOFF) $(CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py $(PLACE_DEF)

# Each bad case must fail the check exactly where its first line expects.
check-floorplan-cases:
	@for case in tests/cases/floorplan/*.def; do \
	  expected=$$(sed -n '1s/^# EXPECT FAIL //p' $$case); \
	  test -n "$$expected" || { echo "FAIL $$case names no expected failure"; exit 1; }; \
	  python3 scripts/check_floorplan.py $$case > $(BUILD)/floorplan_case.log; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$expected:" $(BUILD)/floorplan_case.log; then \
	    echo "PASS $$case fails on $$expected"; \
	  else \
	    echo "FAIL $$case: exit $$status, no 'FAIL $$expected' line"; exit 1; \
	  fi; \
	done

bench:
	$(SIGNOFF) $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# The test command: the bench with coverage and mutants, the flow through
# placement and every check on the placed design.
check:
	bash scripts/run_checks.sh

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/checks.mk
include flow/lane_equivalence.mk
include eco/eco.mk
include eco/mf1.mk
include eco/mf1_bench.mk
