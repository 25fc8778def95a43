# Commands of the tools, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl with the output folder, file list, SDC and platform folder
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# Router: laypnr runs one layout stage script and exits; the stages read its own options from the hook
# file
export ROUTER_HOOKS := $(abspath $(TOOLS_DIR)/router_hooks.tcl)
ROUTER = laypnr -threads 8 -no_splash -exit

# Equivalence checker: tools/eqcheck.sh proves a placed database equal to the RTL with eqcheck
EQUIVALENCE = $(TOOLS_DIR)/eqcheck.sh
EQUIVALENCE_FILES = $(TOOLS_DIR)/eqcheck.sh $(TOOLS_DIR)/eqcheck_job.yaml $(TOOLS_DIR)/eqcheck_netlist.tcl

# Its make target under the tool's name
.PHONY: eqcheck
eqcheck: equivalence

# Simulator: Poppy in four states, compiling and running at once; it exits 1 on $error, $fatal or a
# failed assertion
SIMULATOR = poppy sim --threads 4 --timescale 1ns/1ps
# simulate,FILE_LIST,TOP,OPTIONS: one run, seed 1
simulate = $(SIMULATOR) -f $(1) --top $(2) --seed 1 $(3)
# the kit's cell models with their timing paths and checks off
SIM_NO_TIMING = -nospecify

# Presence of the four tools, for CI before it starts
.PHONY: tools-present
tools-present:
	@for command in gatesyn laypnr eqcheck poppy; do \
	  command -v $$command > /dev/null || { echo "$$command is not on PATH; the machine must provide it"; exit 1; }; \
	done

# This file is read first, so clearing the default goal hands it to the next target that the
# Makefile names.
.DEFAULT_GOAL :=

# Synthesis of a metal fix: gatesyn runs tools/fix_synth.tcl with the output netlist, the fix's source,
# its top module, the platform folder and the masters it may use
FIX_SYNTHESIS = gatesyn $(TOOLS_DIR)/fix_synth.tcl
