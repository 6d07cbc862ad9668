.PHONY: cts route clock-mend finish clock-report clock-report-final

CORNERS := slow typ fast

# CLOCK TREES
CTS_DB := $(LAYOUT_DIR)/cts.odb
STAMP_INPUTS_cts = $(PLACE_DB) constraints/func.sdc flow/config.tcl flow/load.tcl flow/cts.tcl
STAMP_COMMAND_cts = $(LAYOUT_COMMAND) flow/cts.tcl
$(STAMPS)/cts.sha: $(PLACE_DB)

$(CTS_DB) $(LAYOUT_DIR)/cts.def &: $(STAMPS)/cts.sha
	BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/cts.tcl,$(LAYOUT_DIR)/cts.log)

cts: $(CTS_DB)

# ROUTING
ROUTE_DB := $(LAYOUT_DIR)/route.odb
STAMP_INPUTS_route = $(CTS_DB) constraints/func.sdc flow/config.tcl flow/load.tcl flow/route.tcl flow/scale_spef.py
STAMP_COMMAND_route = $(LAYOUT_COMMAND) flow/route.tcl
$(STAMPS)/route.sha: $(CTS_DB)

$(ROUTE_DB) $(LAYOUT_DIR)/route.def &: $(STAMPS)/route.sha
	BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/route.tcl,$(LAYOUT_DIR)/route.log)

route: $(ROUTE_DB)

# CLOCK LEAF MEND
# An ECO on the routed database, judged at the slow corner alone.
CLOCK_MEND_DB := $(LAYOUT_DIR)/clock_mend.odb
STAMP_INPUTS_clock-mend = $(ROUTE_DB) constraints/func.sdc flow/config.tcl flow/corner.tcl flow/clock_mend.tcl
STAMP_COMMAND_clock-mend = CORNER=slow $(LAYOUT_COMMAND) flow/clock_mend.tcl
$(STAMPS)/clock-mend.sha: $(ROUTE_DB)

$(CLOCK_MEND_DB) $(LAYOUT_DIR)/clock_mend.def &: $(STAMPS)/clock-mend.sha
	CORNER=slow BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/clock_mend.tcl,$(LAYOUT_DIR)/clock_mend.log)

clock-mend: $(CLOCK_MEND_DB)

# FINAL DATABASE AND VIEWS
# The GDS is streamed from the final DEF with the kit's layouts of the cells
# and SRAMs. Each timing view and SPEF comes from a session of its own corner.
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
VIEWS_DIR := $(LAYOUT_DIR)/views
FINISH_SCRIPTS := flow/config.tcl flow/load.tcl flow/corner.tcl flow/finish.tcl flow/views.tcl flow/stream_gds.py
STAMP_INPUTS_finish = $(CLOCK_MEND_DB) constraints/func.sdc $(FINISH_SCRIPTS)
STAMP_COMMAND_finish = ROUTED_DB=clock_mend.odb $(LAYOUT_COMMAND) flow/finish.tcl flow/views.tcl $(CORNERS); $(PYTHON_EXE) flow/stream_gds.py
$(STAMPS)/finish.sha: $(CLOCK_MEND_DB)

$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/finish.sha
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the klayout module"; exit 1; }
	ROUTED_DB=clock_mend.odb BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/finish.tcl,$(LAYOUT_DIR)/finish.log)
	$(foreach corner,$(CORNERS),CORNER=$(corner) SDC=$(VIEWS_DIR)/timing_view.sdc BUILD_DIR=$(LAYOUT_DIR) \
	  $(call layout,flow/views.tcl,$(LAYOUT_DIR)/views_$(corner).log) &&) true
	$(PYTHON_EXE) flow/stream_gds.py $(FINAL_DEF) $(FINAL_GDS) --top $(DESIGN) > $(LAYOUT_DIR)/stream.log 2>&1 || \
	  { tail -n 30 $(LAYOUT_DIR)/stream.log; exit 1; }

finish: $(FINAL_GDS)

# CLOCK REPORT
# One session per corner: on the tree with placement wires, and on the final
# database with its extracted parasitics. A miss stops make with the table.
clock_report = DB=$(1) CORNER=$(2) $(3) BUILD_DIR=$(LAYOUT_DIR) \
  $(call layout,scripts/clock_report.tcl,$(LAYOUT_DIR)/clock_report_$(basename $(1))_$(2).log) && \
  grep '^CLOCK' $(LAYOUT_DIR)/clock_report_$(basename $(1))_$(2).log

clock-report: $(CTS_DB)
	$(foreach corner,$(CORNERS),$(call clock_report,cts.odb,$(corner)) &&) true

clock-report-final: $(FINAL_GDS)
	$(foreach corner,$(CORNERS),$(call clock_report,final.odb,$(corner),SPEF=$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) &&) true
