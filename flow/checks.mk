.PHONY: scan-shift reset-state routed-area routed-area-cases clock-offset port-paths exception-endpoints signoff release

CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT := 900

# KIT MODELS
# The cell and SRAM models are read from the kit at run time.
MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CELL_MODELS := $(MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(MODEL_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(MODEL_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(MODEL_DIR)/sg13g2_sram/verilog/$(macro).v)

# SCAN SHIFT
# The placed netlist by default. The sign-off passes the final one, whose
# chains are still the ones that placement stitched and reported. The plain
# flops of the delay-line segments are counted apart, by the swap's pattern,
# and the bench, which is locked, is given as its count of scan flops the
# flops that the chains must hold: the scan flops and the segment flops.
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/place.log

$(FINAL_NETLIST): $(FINAL_GDS)
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@lengths=$$(sed -n 's/^SCAN chain \([0-9]*\) on [^:]*: \([0-9]*\) flops$$/+report_length_\1=\2/p' $(SCAN_CHAIN_REPORT)); \
	test $$(echo $$lengths | wc -w) -eq 8 || { echo "$(SCAN_CHAIN_REPORT) reports no length for eight chains"; exit 1; }; \
	segment_pattern=$$(sed -n 's/^set segment_pattern {\(.*\)}$$/\1/p' flow/config.tcl); \
	test -n "$$segment_pattern" || { echo "flow/config.tcl sets no segment_pattern"; exit 1; }; \
	segment_flop="^ *sg13g2_dfrbpq_[0-9]+ [^ ]*$$segment_pattern"; \
	scan_flops=$$(grep -cE '^ *sg13g2_sdf' $(SCAN_NETLIST)); \
	segment_flops=$$(grep -cE "$$segment_flop" $(SCAN_NETLIST)); \
	other_storage=$$(grep -E '^ *sg13g2_(df|dl[hl])' $(SCAN_NETLIST) | grep -cvE "$$segment_flop"); \
	echo "scan shift on $(SCAN_NETLIST): $$scan_flops scan flops, $$segment_flops segment flops"; \
	timeout $(CHECK_TIMEOUT) $(call simulate,scan_shift_tb,tb/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) \
	  $$lengths +scan_flops=$$((scan_flops + segment_flops)) +other_storage=$$other_storage,$(CHECKS_DIR)/scan_shift.log)
	@grep -E '^(CHAIN|NETLIST)' $(CHECKS_DIR)/scan_shift.log
	@grep '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan_shift.log

# RESET STATE
reset-state:
	@mkdir -p $(CHECKS_DIR)
	timeout $(CHECK_TIMEOUT) $(call simulate,reset_state_tb,tb/reset_state_tb.sv $(SOURCES) $(CELL_MODELS) $(SRAM_MODELS),$(CHECKS_DIR)/reset_state.log)
	@grep '^RESET STATE PASS' $(CHECKS_DIR)/reset_state.log

# ROUTED AREA
# Utilization as the specification defines it, and the outline that 56% gives.
routed-area: $(FINAL_DEF)
	python3 scripts/routed_area.py $(FINAL_DEF)

# The final DEF with its die 100 um narrower must fail the utilization.
routed-area-cases: $(FINAL_DEF)
	@mkdir -p $(CHECKS_DIR)
	awk '/^DIEAREA / { $$7 = $$7 - 100000 } { print }' $(FINAL_DEF) > $(CHECKS_DIR)/narrow_die.def
	@python3 scripts/routed_area.py $(CHECKS_DIR)/narrow_die.def > $(CHECKS_DIR)/narrow_die.log; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^FAIL routed utilization' $(CHECKS_DIR)/narrow_die.log; then \
	  grep '^FAIL' $(CHECKS_DIR)/narrow_die.log; echo "PASS the narrowed die fails the utilization"; \
	else \
	  echo "FAIL the narrowed die gave exit $$status without a utilization failure"; exit 1; \
	fi

# CLOCK OFFSET
# Slack between core_clk and axi_clk at each corner on the sign-off's own
# extracted parasitics, and the offset of axi_clk at the pins that it allows.
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
clock_offset = DB=final.odb CORNER=$(3) SPEF=$(2)/parasitics/$(SIGNOFF_CORNER_$(3)).spef BUILD_DIR=$(1) \
  $(call layout,scripts/clock_offset.tcl,$(1)/clock_offset_$(3).log) && grep '^OFFSET' $(1)/clock_offset_$(3).log

clock-offset: $(FINAL_GDS)
	$(foreach corner,$(CORNERS),$(call clock_offset,$(LAYOUT_DIR),$(SIGNOFF_OUT),$(corner)) &&) true

# PORT PATHS
# The worst path of each port interface at the slow (setup) and fast (hold)
# corners, on the sign-off's parasitics, under the base's budgets and under
# revision B's. These are reports, and fail only when they cannot be made.
port_paths = DB=final.odb CORNER=$(3) SPEF=$(2)/parasitics/$(SIGNOFF_CORNER_$(3)).spef SDC=$(4) BUDGETS=$(5) BUILD_DIR=$(1) \
  $(call layout,scripts/port_paths.tcl,$(1)/port_paths_$(5)_$(3).log) && grep '^PORT' $(1)/port_paths_$(5)_$(3).log

port-paths: $(FINAL_GDS) $(ECO_SDC)
	$(foreach corner,slow fast,$(call port_paths,$(LAYOUT_DIR),$(SIGNOFF_OUT),$(corner),constraints/func.sdc,base) && \
	  $(call port_paths,$(LAYOUT_DIR),$(SIGNOFF_OUT),$(corner),$(ECO_SDC),revision_b) &&) true

# EXCEPTION ENDPOINTS
# Every endpoint behind the reset and crossing exceptions of each mode, on the
# final database at the slow corner, by pin and register group. A report,
# which fails only when it cannot be made.
exception_endpoints = MODE=$(2) DB=final.odb CORNER=slow SDC=constraints/$(2).sdc BUILD_DIR=$(1) \
  $(call layout,scripts/exception_endpoints.tcl,$(1)/exception_endpoints_$(2).log) && \
  grep '^EXCEPTED' $(1)/exception_endpoints_$(2).log

exception-endpoints: $(FINAL_GDS)
	$(call exception_endpoints,$(LAYOUT_DIR),func) && $(call exception_endpoints,$(LAYOUT_DIR),shift)

# POWER BREAKDOWN
# Power by unit and by cell class from a sign-off's power table. The files
# are read as they stand and never rebuilt, because the table belongs to the
# sign-off run of that netlist. Another database is named with POWER_SIGNOFF
# and POWER_NETLIST, for example $(ECO_SIGNOFF_OUT) and $(ECO_NETLIST).
.PHONY: power-breakdown power-breakdown-cases merge-cases path-excerpts path-excerpts-cases

POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_TABLE ?= $(CHECKS_DIR)/power_breakdown.txt

power-breakdown:
	@mkdir -p $(dir $(POWER_TABLE))
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_NETLIST) \
	  --report $(POWER_SIGNOFF)/report.json > $(POWER_TABLE)
	@cat $(POWER_TABLE)

# The good case must give the totals worked out by hand in good.expected,
# and each bad case must fail with the reason that bad_cases.txt gives.
POWER_CASES := tests/cases/power

power-breakdown-cases:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/power_breakdown.py $(POWER_CASES)/good.tsv $(POWER_CASES)/netlist.v --registers 1 \
	  --report $(POWER_CASES)/report.json > $(CHECKS_DIR)/power_case.txt || { echo "FAIL the good case fails"; exit 1; }
	@tr -s ' ' < $(CHECKS_DIR)/power_case.txt > $(CHECKS_DIR)/power_case_lines.txt; \
	while IFS= read -r line; do \
	  grep -qxF "$$line" $(CHECKS_DIR)/power_case_lines.txt || { echo "FAIL the good case has no line '$$line'"; exit 1; }; \
	done < $(POWER_CASES)/good.expected; \
	echo "PASS good.tsv gives the expected $$(wc -l < $(POWER_CASES)/good.expected) lines"
	@while read -r table netlist expected; do \
	  python3 scripts/power_breakdown.py $(POWER_CASES)/$$table $(POWER_CASES)/$$netlist > /dev/null 2> $(CHECKS_DIR)/power_case.err; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(CHECKS_DIR)/power_case.err; then \
	    echo "PASS $$table with $$netlist: $$(cat $(CHECKS_DIR)/power_case.err)"; \
	  else \
	    echo "FAIL $$table with $$netlist: exit $$status, no '$$expected'"; exit 1; \
	  fi; \
	done < $(POWER_CASES)/bad_cases.txt

# WORST PATHS
# The worst setup path of each mode at the slow corner and hold path at the
# fast corner, from a sign-off's timing reports (PATHS_SIGNOFF, by default the
# base's whole run), named by PATHS_LABEL.
PATHS_SIGNOFF ?= $(SIGNOFF_OUT)
PATHS_LABEL ?= $(DESIGN)
PATHS_TABLE ?= $(CHECKS_DIR)/paths.txt
PATHS_CASES := tests/cases/paths

path-excerpts:
	@mkdir -p $(dir $(PATHS_TABLE))
	python3 scripts/path_excerpts.py $(PATHS_SIGNOFF) --label "$(PATHS_LABEL)" > $(PATHS_TABLE)
	@sed -n '1,6p' $(PATHS_TABLE)

# The good case must give the lines of good.expected, and each bad case must
# fail with the reason that bad_cases.txt gives.
path-excerpts-cases:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/path_excerpts.py $(PATHS_CASES)/good --label case > $(CHECKS_DIR)/paths_case.txt || \
	  { echo "FAIL the good case fails"; exit 1; }
	@while IFS= read -r line; do \
	  grep -qxF "$$line" $(CHECKS_DIR)/paths_case.txt || { echo "FAIL the good case has no line '$$line'"; exit 1; }; \
	done < $(PATHS_CASES)/good.expected; \
	echo "PASS the good case gives the expected $$(wc -l < $(PATHS_CASES)/good.expected) lines"
	@while read -r folder expected; do \
	  python3 scripts/path_excerpts.py $(PATHS_CASES)/$$folder --label case > /dev/null 2> $(CHECKS_DIR)/paths_case.err; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(CHECKS_DIR)/paths_case.err; then \
	    echo "PASS $$folder: $$(cat $(CHECKS_DIR)/paths_case.err)"; \
	  else \
	    echo "FAIL $$folder: exit $$status, no '$$expected'"; exit 1; \
	  fi; \
	done < $(PATHS_CASES)/bad_cases.txt

# MERGE OF THE CLOCK GATES
# The good case must give every line of good.expected in the merge's report or
# netlist, and each bad case must fail with the reason that bad_cases.txt gives.
MERGE_CASES := tests/cases/merge

merge-cases:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/merge_clock_gates.py $(MERGE_CASES)/plain.v $(MERGE_CASES)/gated.v $(CHECKS_DIR)/merge_case.v \
	  > $(CHECKS_DIR)/merge_case.txt || { echo "FAIL the good case fails"; exit 1; }
	@sed 's/^ *//' $(CHECKS_DIR)/merge_case.txt $(CHECKS_DIR)/merge_case.v > $(CHECKS_DIR)/merge_case_lines.txt; \
	while IFS= read -r line; do \
	  grep -qxF "$$line" $(CHECKS_DIR)/merge_case_lines.txt || { echo "FAIL the good case has no line '$$line'"; exit 1; }; \
	done < $(MERGE_CASES)/good.expected; \
	echo "PASS the good case gives the expected $$(wc -l < $(MERGE_CASES)/good.expected) lines"
	@while read -r plain gated expected; do \
	  python3 scripts/merge_clock_gates.py $(MERGE_CASES)/$$plain $(MERGE_CASES)/$$gated $(CHECKS_DIR)/merge_bad.v \
	    > /dev/null 2> $(CHECKS_DIR)/merge_case.err; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF "$$expected" $(CHECKS_DIR)/merge_case.err; then \
	    echo "PASS $$plain with $$gated: $$(cat $(CHECKS_DIR)/merge_case.err)"; \
	  else \
	    echo "FAIL $$plain with $$gated: exit $$status, no '$$expected'"; exit 1; \
	  fi; \
	done < $(MERGE_CASES)/bad_cases.txt

# SIGN-OFF
# The sign-off runs only on a work tree equal to its last commit and builds
# every stage again, the base, revision B and metal fix 1 on each, so that
# nothing from an earlier run or an uncommitted edit reaches the verdicts.
# The configurations are signed off two at a time. Only SIGNOFF PASS
# passes a sign-off step, because OPEN still has misses on the pending list.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_OUT := $(BUILD)/signoff/full
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco
# The sign-offs run two at a time: with four at once, of four jobs and of two,
# the kernel killed one of them for memory (48 GB) during DRC.
SIGNOFF_JOBS := 4
VERDICTS := $(CHECKS_DIR)/verdicts.txt

# Named apart from MAKE so that make -n lists the steps instead of running them.
STEP_MAKE = $(MAKE) --no-print-directory

signoff:
	@git diff --quiet HEAD && test -z "$$(git status --porcelain)" || \
	  { git status --short; echo "FAIL the work tree differs from commit $$(git rev-parse --short HEAD)"; exit 1; }
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIVALENCE_DIR) $(ECO_DIR) $(MF1_DIR) $(STAMPS) $(CHECKS_DIR)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	step() { \
	  name=$$1; shift; start=$$(date +%s); echo "=== $$name"; \
	  if "$$@"; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict $$name ($$(($$(date +%s) - start)) s)" >> $(VERDICTS); \
	}; \
	verdict_of() { \
	  line=$$(grep '^SIGNOFF ' $$2 | tail -n 1); \
	  case "$$line" in "SIGNOFF PASS"*) echo "PASS $$1, $$line" ;; *) echo "FAIL $$1, $${line:-no verdict}" ;; esac; \
	}; \
	step build $(STEP_MAKE) finish; \
	step lane-equivalence $(STEP_MAKE) lane-equivalence; \
	step lane-equivalence-cases $(STEP_MAKE) lane-equivalence-cases; \
	if [ $$status -eq 0 ]; then step eco-build $(STEP_MAKE) eco; fi; \
	if [ $$status -eq 0 ]; then step mf1-build $(STEP_MAKE) mf1 mf1-synth; fi; \
	if [ $$status -eq 0 ]; then \
	  echo "=== sign-off of the base, revision B and metal fix 1 on each"; start=$$(date +%s); \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(CHECKS_DIR)/signoff.log 2>&1 & \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(CHECKS_DIR)/signoff_eco.log 2>&1 & \
	  wait; \
	  signoff run $(MF1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(MF1_SIGNOFF_OUT) > $(CHECKS_DIR)/signoff_mf1.log 2>&1 & \
	  signoff run $(ECO_MF1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_MF1_SIGNOFF_OUT) \
	    > $(CHECKS_DIR)/signoff_eco_mf1.log 2>&1 & \
	  wait; \
	  for log in signoff.log signoff_eco.log signoff_mf1.log signoff_eco_mf1.log; do \
	    echo "--- $$log"; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(CHECKS_DIR)/$$log; \
	  done; \
	  for pair in "sign-off signoff.log" "sign-off-eco signoff_eco.log" "sign-off-mf1 signoff_mf1.log" \
	    "sign-off-eco-mf1 signoff_eco_mf1.log"; do \
	    set -- $$pair; line=$$(verdict_of $$1 $(CHECKS_DIR)/$$2); \
	    case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	    echo "$$line ($$(($$(date +%s) - start)) s)" >> $(VERDICTS); \
	  done; \
	  step clock-report-tree $(STEP_MAKE) clock-report; \
	  step clock-report $(STEP_MAKE) clock-report-final; \
	  step clock-offset $(STEP_MAKE) clock-offset; \
	  step port-paths $(STEP_MAKE) port-paths; \
	  step exception-endpoints $(STEP_MAKE) exception-endpoints; \
	  step scan-shift $(STEP_MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST); \
	  step floorplan $(STEP_MAKE) check-floorplan; \
	  step floorplan-cases $(STEP_MAKE) check-floorplan-cases; \
	  step routed-area $(STEP_MAKE) routed-area; \
	  step routed-area-cases $(STEP_MAKE) routed-area-cases; \
	  step power-breakdown $(STEP_MAKE) power-breakdown; \
	  step eco-power-breakdown $(STEP_MAKE) power-breakdown POWER_SIGNOFF=$(ECO_SIGNOFF_OUT) POWER_NETLIST=$(ECO_NETLIST) \
	    POWER_TABLE=$(CHECKS_DIR)/power_breakdown_eco.txt; \
	  step mf1-base-power-breakdown $(STEP_MAKE) power-breakdown POWER_SIGNOFF=$(MF1_SIGNOFF_OUT) \
	    POWER_NETLIST=$(MF1_DIR)/base/final.v POWER_TABLE=$(CHECKS_DIR)/power_breakdown_mf1.txt; \
	  step mf1-eco-power-breakdown $(STEP_MAKE) power-breakdown POWER_SIGNOFF=$(ECO_MF1_SIGNOFF_OUT) \
	    POWER_NETLIST=$(MF1_DIR)/eco/final.v POWER_TABLE=$(CHECKS_DIR)/power_breakdown_eco_mf1.txt; \
	  step eco-clock-report $(STEP_MAKE) eco-clock-report; \
	  step eco-clock-offset $(STEP_MAKE) eco-clock-offset; \
	  step eco-port-paths $(STEP_MAKE) eco-port-paths; \
	  step eco-scan-shift $(STEP_MAKE) eco-scan-shift; \
	  step eco-floorplan $(STEP_MAKE) eco-floorplan; \
	  step eco-routed-area $(STEP_MAKE) eco-routed-area; \
	  step eco-measure $(STEP_MAKE) check-eco; \
	  step eco-measure-cases $(STEP_MAKE) check-eco-cases; \
	  step eco-equivalence $(STEP_MAKE) eco-equivalence; \
	  for variant in base eco; do \
	    for check in $(MF1_CHECKS); do step mf1-$$variant-$$check $(STEP_MAKE) mf1-$$variant-$$check; done; \
	  done; \
	else \
	  for name in sign-off sign-off-eco sign-off-mf1 sign-off-eco-mf1 clock-report-tree clock-report clock-offset port-paths exception-endpoints \
	    scan-shift floorplan floorplan-cases routed-area routed-area-cases power-breakdown eco-power-breakdown \
	    mf1-base-power-breakdown mf1-eco-power-breakdown eco-clock-report eco-clock-offset eco-port-paths \
	    eco-scan-shift eco-floorplan eco-routed-area eco-measure eco-measure-cases eco-equivalence \
	    $(foreach variant,base eco,$(addprefix mf1-$(variant)-,$(MF1_CHECKS))); do \
	    echo "FAIL $$name (not run: no final database)" >> $(VERDICTS); \
	  done; \
	fi; \
	step reset-state $(STEP_MAKE) reset-state; \
	step mf1-saturation $(STEP_MAKE) mf1-saturation; \
	step mf1-saturation-unpatched $(STEP_MAKE) mf1-saturation-unpatched; \
	step mf1-tap-cases $(STEP_MAKE) check-taps; \
	echo "=== VERDICTS, commit $$(git rev-parse --short HEAD)"; \
	cat $(VERDICTS); \
	exit $$status

# RELEASE
# The release bars of the sign-off on both databases, built from the
# committed files (stages whose inputs are unchanged are not built again).
RELEASE_OUT := $(BUILD)/signoff/release

release:
	@git diff --quiet HEAD && test -z "$$(git status --porcelain)" || \
	  { git status --short; echo "FAIL the work tree differs from commit $$(git rev-parse --short HEAD)"; exit 1; }
	$(STEP_MAKE) finish eco mf1 mf1-synth
	@mkdir -p $(CHECKS_DIR)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/base > $(CHECKS_DIR)/release.log 2>&1 & \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/eco > $(CHECKS_DIR)/release_eco.log 2>&1 & \
	wait
	signoff run $(MF1_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/mf1 > $(CHECKS_DIR)/release_mf1.log 2>&1 & \
	signoff run $(ECO_MF1_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(RELEASE_OUT)/eco_mf1 \
	  > $(CHECKS_DIR)/release_eco_mf1.log 2>&1 & \
	wait
	@status=0; for log in release.log release_eco.log release_mf1.log release_eco_mf1.log; do \
	  echo "--- $$log, commit $$(git rev-parse --short HEAD)"; grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' $(CHECKS_DIR)/$$log; \
	  grep -q '^SIGNOFF PASS' $(CHECKS_DIR)/$$log || status=1; \
	done; exit $$status
