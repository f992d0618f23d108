# Metal ECO: read the spliced DEF back, check the whole block, extract and time it

source flow/common.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DIR)/eco_spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Rules and antennas of the whole block, the held wires included
report_route_checks eco_route

# Timing on extracted wires
extract_routed eco_route
report_timing_figures eco_route
report_stage eco_route
save_stage eco_route
