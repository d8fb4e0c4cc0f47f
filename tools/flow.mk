# Tools of the flow

ifndef TOOLS_FLOW_MK
TOOLS_FLOW_MK := 1

# Thread count of every tool
THREADS := 8

# Synthesis: tools/synth.tcl OUT_DIR SDC SOURCES...
SYNTHESIZE := gatesyn tools/synth.tcl
SYNTH_SUMMARY := grep -E "FLOW-040|^cells|^area|^worst"

# Placement and routing, run by the ORFS makefile and by the flow's own scripts
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT := $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit

# Open tools for checks and pictures
CHECK_LAYOUT := $(shell command -v openroad) -no_init -threads $(THREADS) -exit

endif
