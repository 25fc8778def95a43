# Commands of the tools, included by the Makefile

# Synthesis: gatesyn runs tools/synth.tcl with the output folder, file list, SDC and platform folder
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# Router: laypnr runs one layout stage script and exits
ROUTER = laypnr -threads 8 -no_splash -exit
