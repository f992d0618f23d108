# Timing of a routed stage as sign-off reads it: OpenROAD, one mode and one corner a session

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "a sign-off view of timing needs exactly one corner, not $corner" }
set mode $::env(TIMING_MODE)

# Libraries of the corner, as the layout stages read them
set code [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# Constraints of the mode as they stand
# The port budgets' reference registers are picked by the constraints at the one corner loaded, and OpenROAD
# picks them as sign-off does. The layout tool, with both corners loaded in the repair stages, picks one for
# both, which moved hold on some port paths by about 6 ps either way. scan_en and test_mode stay under the
# mode's case analysis here.
set ::clock_tree_built 1
read_sdc constraints/txf_$mode.sdc
set_propagated_clock [all_clocks]

set name $::env(TIMING_NAME)
set report [open $::env(FLOW_DIR)/reports/${name}_${mode}_${corner}_timing.txt w]
puts $report [format "%-6s %-8s %13s %13s %13s %12s %12s %12s" mode corner setup_wns_ps setup_tns_ps setup_failing \
    hold_wns_ps hold_tns_ps hold_failing]
set failing {}
foreach side {max min} {
    lappend failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]]
}
puts $report [format "%-6s %-8s %13.1f %13.1f %13d %12.1f %12.1f %12d" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [lindex $failing 0] \
    [worst_slack -min] [total_negative_slack -min] [lindex $failing 1]]
puts $report ""

# Closest endpoints of each group
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 10 -format end
}
puts $report $paths
close $report

# Hold endpoints under the margin that the block keeps for the chip
set margin $::env(HOLD_MARGIN)
set channel [open $::env(FLOW_DIR)/reports/${name}_${mode}_${corner}_hold_endpoints.txt w]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    puts $channel [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel
