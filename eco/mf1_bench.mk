.PHONY: mf1-saturation mf1-saturation-unpatched mf1-bench

# METAL FIX 1 BENCHES
MF1_BENCH_DIR := $(MF1_DIR)/bench
SATURATION_BENCH := tb/tracker_saturation_tb.sv
SATURATION_UNITS := acq_pkg acq_clock_gate acq_sram_1p_256x64 acq_tracker
saturation_files = $(SATURATION_BENCH) $(foreach unit,$(SATURATION_UNITS),$(1)/$(unit).sv) $(CELL_MODELS) $(SRAM_MODELS)

# TRACKER SATURATION
# The drop count reaches its limit only after 65,535 drops, one per grid in the
# whole block, so the tracker runs alone here with a peak every 64 cycles.
mf1-saturation: $(MF1_DESIGN)
	@mkdir -p $(MF1_BENCH_DIR)
	timeout $(CHECK_TIMEOUT) $(call simulate,tracker_saturation_tb,$(call saturation_files,$(MF1_SRC)/rtl),$(MF1_BENCH_DIR)/saturation.log)
	@grep '^TRACKER SATURATION PASS' $(MF1_BENCH_DIR)/saturation.log

# The base tracker must fail the same bench at the first drop past the limit.
# A pass, a compile error, a time-out or any other miss fails this target.
mf1-saturation-unpatched:
	@mkdir -p $(MF1_BENCH_DIR)
	@if ( timeout $(CHECK_TIMEOUT) $(call simulate,tracker_saturation_tb,$(call saturation_files,rtl),$(MF1_BENCH_DIR)/saturation_unpatched.log) ) > /dev/null; then \
	  grep '^TRACKER SATURATION' $(MF1_BENCH_DIR)/saturation_unpatched.log; \
	  echo "FAIL the saturation bench passed on the base tracker"; exit 1; \
	fi
	@grep '^TRACKER SATURATION FAIL .*first at drop 65536:' $(MF1_BENCH_DIR)/saturation_unpatched.log || \
	  { tail -n 20 $(MF1_BENCH_DIR)/saturation_unpatched.log; \
	    echo "FAIL the base tracker did not miss the limit at drop 65536"; exit 1; }
	@echo "PASS the saturation bench fails on the base tracker"

# TOP-LEVEL BENCH ON THE PATCHED COPY
# The sign-off's bench check under the fix's own configuration, whose design
# description names the patched copy. Only a passed bench check passes.
MF1_BENCH_CONFIG := signoff/$(DESIGN)_mf1.toml

mf1-bench: $(MF1_DESIGN)
	@mkdir -p $(MF1_BENCH_DIR)
	$(SIGNOFF) $(MF1_BENCH_CONFIG) --only bench --out $(MF1_BENCH_DIR)/signoff > $(MF1_BENCH_DIR)/signoff.log 2>&1 || \
	  { cat $(MF1_BENCH_DIR)/signoff.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) +bench|^SIGNOFF' $(MF1_BENCH_DIR)/signoff.log
	@grep -qE '^PASS +bench' $(MF1_BENCH_DIR)/signoff.log
