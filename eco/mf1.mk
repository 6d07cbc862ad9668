.PHONY: mf1-src mf1-synth mf1 mf1-base mf1-eco mf1-base-equivalence mf1-eco-equivalence mf1-dry-run mf1-cones-cases check-taps

# METAL FIX 1 SOURCES
# A copy of the RTL, bench and model with the fix's patches applied, and a
# design description that names the copy. The base sources never change.
MF1_DIR := $(BUILD)/mf1
MF1_SRC := $(MF1_DIR)/src
MF1_DESIGN := $(MF1_SRC)/design.json
MF1_PATCHES := $(sort $(wildcard eco/mf1_*.patch))
STAMP_INPUTS_mf1-src = design.json $(SOURCES) $(wildcard tb/*.sv model/*.py) $(MF1_PATCHES) eco/patched_design.py
STAMP_COMMAND_mf1-src = patch

$(MF1_DESIGN): $(STAMPS)/mf1-src.sha
	rm -rf $(MF1_SRC)
	mkdir -p $(MF1_SRC)
	cp -r rtl tb model $(MF1_SRC)/
	@for file in $(MF1_PATCHES); do echo "patch $$file"; patch -s -p1 -d $(MF1_SRC) < $$file || exit 1; done
	python3 eco/patched_design.py design.json $(MF1_SRC) > $@

mf1-src: $(MF1_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# The reference of the fix's equivalence proof. Its layout is never built:
# the fix is made on the routed databases with spare cells.
MF1_SOURCES := $(addprefix $(MF1_SRC)/,$(SOURCES))
MF1_SYNTH_DIR := $(MF1_DIR)/synth
MF1_SYNTH_NETLIST := $(MF1_SYNTH_DIR)/$(DESIGN).v
STAMP_INPUTS_mf1-synth = $(MF1_DESIGN) $(MF1_SOURCES) constraints/func.sdc $(SYNTH_SCRIPT) scripts/merge_clock_gates.py
STAMP_COMMAND_mf1-synth = $(SYNTH_COMMAND)
$(STAMPS)/mf1-synth.sha: $(MF1_DESIGN)

$(MF1_SYNTH_NETLIST): $(STAMPS)/mf1-synth.sha
	rm -rf $(MF1_SYNTH_DIR)
	mkdir -p $(MF1_SYNTH_DIR)
	$(call synthesize,$(MF1_SYNTH_DIR),$(MF1_SOURCES))

mf1-synth: $(MF1_SYNTH_NETLIST)

# DRY RUN AFTER SYNTHESIS
# A new synthesis may map the fix's two cones anew, so their searches run on
# each synthesized netlist, and the whole fix script then runs on a copy of
# the placed database with the cones of the placed netlist.
MF1_DRY_RUN := $(MF1_DIR)/dry_run
MF1_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The cones file lists what the fix may read or gate, found by simulation.
find_cones = python3 eco/mf1_cones.py $(1) $(MF1_LIBERTY) > $(2)/cones.txt 2> $(2)/cones.log || \
  { cat $(2)/cones.log; exit 1; }

mf1-dry-run: $(SYNTH_NETLIST) $(PLACE_DB)
	rm -rf $(MF1_DRY_RUN)
	mkdir -p $(MF1_DRY_RUN)/synth
	$(call find_cones,$(SYNTH_NETLIST),$(MF1_DRY_RUN)/synth)
	@echo "searches on the synthesized netlist:"; cut -d' ' -f1 $(MF1_DRY_RUN)/synth/cones.txt | sort | uniq -c
	cp $(PLACE_DB) $(MF1_DRY_RUN)/parent.odb
	$(call find_cones,$(PLACE_NETLIST),$(MF1_DRY_RUN))
	BUILD_DIR=$(MF1_DRY_RUN) SDC=constraints/func.sdc $(call layout,eco/mf1.tcl,$(MF1_DRY_RUN)/mf1.log)
	@grep -E '^MF1 (drop count|.* read from|.*now on|used)' $(MF1_DRY_RUN)/mf1.log

# Each broken netlist must stop the searches with its own message.
MF1_CONE_CASES := constant_id_load:register-word.load held_count_bit:carry.alone

mf1-cones-cases: $(SYNTH_NETLIST)
	@mkdir -p $(MF1_DIR)/cone_cases
	@for entry in $(MF1_CONE_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; \
	  python3 tests/cases/mf1_cones/mutate.py $$case $(SYNTH_NETLIST) $(MF1_DIR)/cone_cases/$$case.v || exit 1; \
	  if python3 eco/mf1_cones.py $(MF1_DIR)/cone_cases/$$case.v $(MF1_LIBERTY) > $(MF1_DIR)/cone_cases/$$case.txt \
	      2> $(MF1_DIR)/cone_cases/$$case.log; then echo "FAIL $$case: the searches passed"; exit 1; fi; \
	  grep -E "^MF1 .*$$message" $(MF1_DIR)/cone_cases/$$case.log || { echo "FAIL $$case: no message with $$message"; \
	    cat $(MF1_DIR)/cone_cases/$$case.log; exit 1; }; \
	  echo "PASS $$case fails as it should"; \
	done

# FIX ON EACH ROUTED DATABASE
# The same script on the base and on revision B, each in a folder of its own
# under the parent's constraints. It reconnects spare cells only, and the
# router lays the new wiring around the parent's, which it holds.
# $(1) variant, $(2) parent database, $(3) constraints, $(4) parent's GDS
define mf1_database
MF1_$(1) := $(MF1_DIR)/$(1)
STAMP_INPUTS_mf1-$(1)-fix = $(2) $(patsubst %.odb,%.v,$(2)) $(3) flow/config.tcl flow/load.tcl eco/mf1.tcl eco/mf1_cones.py
STAMP_COMMAND_mf1-$(1)-fix = $$(LAYOUT_COMMAND) eco/mf1.tcl
$(STAMPS)/mf1-$(1)-fix.sha: $(4)

$(MF1_DIR)/$(1)/placed.def: $(STAMPS)/mf1-$(1)-fix.sha
	mkdir -p $(MF1_DIR)/$(1)
	rm -f $(MF1_DIR)/$(1)/placed.def $(MF1_DIR)/$(1)/fixed.odb $(MF1_DIR)/$(1)/spares_used.txt
	cp $(2) $(MF1_DIR)/$(1)/parent.odb
	$$(call find_cones,$(patsubst %.odb,%.v,$(2)),$(MF1_DIR)/$(1))
	BUILD_DIR=$(MF1_DIR)/$(1) SDC=$(3) $$(call layout,eco/mf1.tcl,$(MF1_DIR)/$(1)/mf1.log)
	@grep '^MF1' $(MF1_DIR)/$(1)/mf1.log

# The parent's wiring is held as fixed special wiring (eco/hold_wires.py), and
# the router lays on Metal1 to Metal3 only the new nets, the nets that lost a
# load, and a tap from the new loads of each kept net to a pin cut into that
# net's parent wiring. The splice adds each tap to the parent wiring. Where
# the router leaves a violation, the held nets in it are routed again whole,
# up to three rounds, and a tap in it sends its net to a whole route.
STAMP_INPUTS_mf1-$(1)-route = $(MF1_DIR)/$(1)/placed.def $(patsubst %.odb,%.def,$(2)) flow/config.tcl \
  eco/hold_wires.py eco/mf1_route.tcl eco/routed_db.tcl
STAMP_COMMAND_mf1-$(1)-route = $$(LAYOUT_COMMAND) eco/mf1_route.tcl $$(ECO_ROUTE_ROUNDS) $$(HELD_ROUTE_OPTIONS)
$(STAMPS)/mf1-$(1)-route.sha: $(MF1_DIR)/$(1)/placed.def

$(MF1_DIR)/$(1)/route.odb: $(STAMPS)/mf1-$(1)-route.sha
	: > $(MF1_DIR)/$(1)/released.txt
	@for round in $$$$(seq $$(ECO_ROUTE_ROUNDS)); do \
	  python3 eco/hold_wires.py hold $(MF1_DIR)/$(1)/placed.def $(MF1_DIR)/$(1)/held.def \
	    --parent $(patsubst %.odb,%.def,$(2)) --taps $(MF1_DIR)/$(1)/taps.txt --lef $$(MF1_CELL_LEF) \
	    --release $(MF1_DIR)/$(1)/released.txt || exit 1; \
	  rm -f $(MF1_DIR)/$(1)/route_drc.rpt; \
	  echo "MF1 route round $$$$round"; \
	  ROUTE_OPTIONS="$$(HELD_ROUTE_OPTIONS)" BUILD_DIR=$(MF1_DIR)/$(1) \
	    $$(call layout,eco/mf1_route.tcl,$(MF1_DIR)/$(1)/route_$$$$round.log); \
	  test -f $(MF1_DIR)/$(1)/route_drc.rpt || { echo "FAIL the router wrote no violation report"; exit 1; }; \
	  grep -q 'violation type' $(MF1_DIR)/$(1)/route_drc.rpt || break; \
	  test $$$$round -lt $$(ECO_ROUTE_ROUNDS) || { echo "FAIL violations left after $$$$round rounds"; \
	    head -n 20 $(MF1_DIR)/$(1)/route_drc.rpt; exit 1; }; \
	  python3 eco/hold_wires.py release $(MF1_DIR)/$(1)/placed.def $(MF1_DIR)/$(1)/route_drc.rpt \
	    $(MF1_DIR)/$(1)/released.txt --taps $(MF1_DIR)/$(1)/taps.txt || exit 1; \
	done
	python3 eco/hold_wires.py splice $(MF1_DIR)/$(1)/placed.def $(MF1_DIR)/$(1)/held_routed.def $(MF1_DIR)/$(1)/route.def \
	  --release $(MF1_DIR)/$(1)/released.txt --parent $(patsubst %.odb,%.def,$(2)) --taps $(MF1_DIR)/$(1)/taps.txt
	BUILD_DIR=$(MF1_DIR)/$(1) $$(call layout,eco/routed_db.tcl,$(MF1_DIR)/$(1)/routed_db.log)
	@test -f $(MF1_DIR)/$(1)/route_antennas.rpt || { echo "FAIL no antenna report"; exit 1; }
	@! grep -q VIOLATED $(MF1_DIR)/$(1)/route_antennas.rpt || \
	  { grep -B30 VIOLATED $(MF1_DIR)/$(1)/route_antennas.rpt | grep 'Net:\|Pin:\|VIOLATED'; \
	    echo "FAIL antenna violations on the new wires"; exit 1; }

STAMP_INPUTS_mf1-$(1)-finish = $(MF1_DIR)/$(1)/route.odb $(3) $$(FINISH_SCRIPTS) scripts/pin_order.py
STAMP_COMMAND_mf1-$(1)-finish = $$(STAMP_COMMAND_finish)
$(STAMPS)/mf1-$(1)-finish.sha: $(MF1_DIR)/$(1)/route.odb

$(MF1_DIR)/$(1)/final.def $(MF1_DIR)/$(1)/final.gds &: $(STAMPS)/mf1-$(1)-finish.sha
	@test -n "$$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module"; exit 1; }
	BUILD_DIR=$(MF1_DIR)/$(1) SDC=$(3) $$(call layout,flow/finish.tcl,$(MF1_DIR)/$(1)/finish.log)
	$$(foreach corner,$$(CORNERS),CORNER=$$(corner) SDC=$(MF1_DIR)/$(1)/views/timing_view.sdc BUILD_DIR=$(MF1_DIR)/$(1) \
	  $$(call layout,flow/views.tcl,$(MF1_DIR)/$(1)/views_$$(corner).log) &&) true
	$$(PYTHON_EXE) flow/stream_gds.py $(MF1_DIR)/$(1)/final.def $(MF1_DIR)/$(1)/final.gds --top $$(DESIGN) \
	  > $(MF1_DIR)/$(1)/stream.log 2>&1 || { tail -n 30 $(MF1_DIR)/$(1)/stream.log; exit 1; }
	python3 scripts/pin_order.py $(MF1_DIR)/$(1)/final.def \
	  --header "generated by scripts/pin_order.py from the metal fix 1 database on $(1) (make mf1)" \
	  > $(MF1_DIR)/$(1)/pin_order.txt

mf1-$(1): $(MF1_DIR)/$(1)/final.gds

# PROJECT CHECKS ON THE FIX
# The final netlist against the patched RTL's synthesis, the floorplan with
# the used spares, the routed area, the chains, the changed layers against
# the parent, and the paths through the new nets and at the ports on the
# sign-off's parasitics ($(5), the configuration's sign-off folder).
mf1-$(1)-equivalence: $(MF1_DIR)/$(1)/final.gds $(MF1_SYNTH_NETLIST)
	$$(call prove,--reference $(MF1_SYNTH_NETLIST) --netlist $(MF1_DIR)/$(1)/final.v --scan --work $(MF1_DIR)/$(1)/equivalence)

mf1-$(1)-floorplan: $(MF1_DIR)/$(1)/final.gds
	python3 scripts/check_floorplan.py $(MF1_DIR)/$(1)/final.def --prediction-edge $(6) --spares-used $(MF1_DIR)/$(1)/spares_used.txt

mf1-$(1)-routed-area: $(MF1_DIR)/$(1)/final.gds
	python3 scripts/routed_area.py $(MF1_DIR)/$(1)/final.def

mf1-$(1)-scan-shift: $(MF1_DIR)/$(1)/final.gds
	$$(STEP_MAKE) scan-shift SCAN_NETLIST=$(MF1_DIR)/$(1)/final.v SCAN_CHAIN_REPORT=$$(LAYOUT_DIR)/place.log CHECKS_DIR=$(MF1_DIR)/$(1)/checks

mf1-$(1)-layers: $(MF1_DIR)/$(1)/final.gds
	@echo "FIGURE spare_cells_used $$$$(grep -vc '^#' $(MF1_DIR)/$(1)/spares_used.txt)"
	python3 scripts/changed_layers.py $(patsubst %.odb,%.def,$(2)) $(MF1_DIR)/$(1)/final.def

mf1-$(1)-new-logic: $(MF1_DIR)/$(1)/final.gds
	$$(foreach corner,slow fast,DB=final.odb CORNER=$$(corner) SPEF=$(5)/parasitics/$$(SIGNOFF_CORNER_$$(corner)).spef SDC=$(3) \
	  BUILD_DIR=$(MF1_DIR)/$(1) $$(call layout,scripts/new_logic_paths.tcl,$(MF1_DIR)/$(1)/new_logic_$$(corner).log) && \
	  grep '^NEWLOGIC' $(MF1_DIR)/$(1)/new_logic_$$(corner).log | tail -n 1 &&) true

mf1-$(1)-port-paths: $(MF1_DIR)/$(1)/final.gds $$(ECO_SDC)
	$$(foreach corner,slow fast,$$(call port_paths,$(MF1_DIR)/$(1),$(5),$$(corner),constraints/func.sdc,base) && \
	  $$(call port_paths,$(MF1_DIR)/$(1),$(5),$$(corner),$$(ECO_SDC),revision_b) &&) true

mf1-$(1)-clock-report: $(MF1_DIR)/$(1)/final.gds
	$$(foreach corner,$$(CORNERS),DB=final.odb CORNER=$$(corner) SPEF=$(MF1_DIR)/$(1)/views/$$(DESIGN)_$$(corner).spef \
	  BUILD_DIR=$(MF1_DIR)/$(1) SDC=$(3) $$(call layout,scripts/clock_report.tcl,$(MF1_DIR)/$(1)/clock_report_final_$$(corner).log) && \
	  grep '^CLOCK' $(MF1_DIR)/$(1)/clock_report_final_$$(corner).log &&) true
endef

MF1_CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
MF1_CHECKS := equivalence floorplan routed-area scan-shift layers new-logic port-paths clock-report
MF1_SIGNOFF_OUT := $(BUILD)/signoff/mf1
ECO_MF1_SIGNOFF_OUT := $(BUILD)/signoff/eco_mf1
MF1_CONFIG := signoff/$(DESIGN)_mf1.toml
ECO_MF1_CONFIG := signoff/$(DESIGN)_eco_mf1.toml

$(eval $(call mf1_database,base,$(LAYOUT_DIR)/final.odb,constraints/func.sdc,$(FINAL_GDS),$(MF1_SIGNOFF_OUT),east))
$(eval $(call mf1_database,eco,$(ECO_DIR)/final.odb,$(ECO_SDC),$(ECO_FINAL_GDS),$(ECO_MF1_SIGNOFF_OUT),north))

mf1: mf1-base mf1-eco

# TAP CASES
# The hold, splice and release steps on a small layout written by the case
# script: where a tap lands, the cut and the pin, the splice, and a failing
# splice and a released tap.
check-taps:
	python3 tests/cases/taps/check_taps.py
