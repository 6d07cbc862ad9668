# VERSIONS
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = gatesyn $(SYNTH_SCRIPT)
# The plain build gives the netlist, and the gated build its clock gates and their enable logic.
synthesize = $(SYNTH_COMMAND) $(1) plain $(2) > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }; \
  mkdir -p $(1)/gated && $(SYNTH_COMMAND) $(1)/gated gated $(2) > $(1)/gated/synth.log 2>&1 || \
  { tail -n 30 $(1)/gated/synth.log; exit 1; }; \
  python3 scripts/merge_clock_gates.py $(1)/plain.v $(1)/gated/gated.v $(1)/$(DESIGN).v > $(1)/merge.log 2>&1 || \
  { tail -n 5 $(1)/merge.log; exit 1; }
count_units = $(SYNTH_COMMAND) $(1) units $(2) > $(1)/units.log 2>&1 || { tail -n 30 $(1)/units.log; exit 1; }

# LAYOUT
LAYOUT_COMMAND = laypnr -exit -no_splash -threads 4
layout = $(LAYOUT_COMMAND) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# laypnr's detailed_route cures antennas by itself, with diodes. Metal fix 1's
# held route adds no cell, and its antennas are checked after the splice.
HELD_ROUTE_OPTIONS = -skip_antennas

# EQUIVALENCE
EQUIVALENCE_SCRIPT := tools/equivalence.py
EQUIVALENCE_COMMAND = python3 $(EQUIVALENCE_SCRIPT) --wall 1800
prove = $(EQUIVALENCE_COMMAND) $(1)
EQUIVALENCE_LOG := eqcheck.out

# SIMULATION
# Specify blocks are off. The kit's cell and SRAM models hold only zero delays
# and timing checks, and at zero delay those checks fire on every input that
# changes with its clock.
SIMULATION_COMMAND = poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify
simulate = $(SIMULATION_COMMAND) --top $(1) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
