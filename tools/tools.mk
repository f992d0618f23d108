# Team tools: every command line that names them stands here

THREADS ?= 6
export THREADS

# Synthesis: the script reads its inputs from the environment
SYNTHESIS_RUN = TMPDIR=/tmp gatesyn tools/synth.tcl

# Place and route: OpenROAD scripts
LAYOUT_RUN = laypnr -threads $(THREADS) -no_splash -exit

# laypnr's tree builder trades skew for data slack unless this bounds it (ps); OpenROAD's has no such option.
# flow/cts.tcl hands it to clock_tree_synthesis.
CTS_TOOL_ARGS = -max_skew 30
export CTS_TOOL_ARGS

# Settings of the Liberty view writer, sourced by flow/handoff.tcl
VIEW_TOOL_TCL = tools/views.tcl
export VIEW_TOOL_TCL

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck
