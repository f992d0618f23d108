# Setup and hold of the changed paths of a metal change, as sign-off reads them: one mode and corner a session

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "the changed paths are timed at one corner a session, not $corner" }
set mode $::env(TIMING_MODE)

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
set ::clock_tree_built 1
read_sdc constraints/txf_$mode.sdc
set_propagated_clock [all_clocks]

# Worst path through each new net, and into each register whose D input moved
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    if {![llength $paths]} { return "-" }
    return [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set report [open $::env(ECO_PATHS_REPORT) w]
puts $report [format "%-6s %-8s %-44s %10s %10s" mode corner through setup_ps hold_ps]
set nets [lsort [lmap net [get_nets eco_*] { get_full_name $net }]]
if {![llength $nets]} { error "no changed net (eco_*) in $::env(TIMING_DEF)" }
foreach net $nets {
    puts $report [format "%-6s %-8s %-44s %10s %10s" $mode $corner $net \
        [worst max -through [get_nets $net]] [worst min -through [get_nets $net]]]
}
set endpoints [expr {[info exists ::env(ECO_PATH_ENDPOINTS)] ? $::env(ECO_PATH_ENDPOINTS) : {}}]
foreach pin $endpoints {
    puts $report [format "%-6s %-8s %-44s %10s %10s" $mode $corner "to $pin" \
        [worst max -to [get_pins $pin]] [worst min -to [get_pins $pin]]]
}
close $report
