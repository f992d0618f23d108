# Metal ECO: route the listed nets of a patched DEF and hold every other wire where it is

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set work $::env(ECO_DIR)
set patched $::env(ECO_DEF)
set net_list $::env(ECO_NETS)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set started [clock seconds]

# Scratch DEF
# The router moves sound wires of other nets to make way, clock trunks included, whatever their wire type or
# dont_touch. Every unlisted net therefore goes into the scratch DEF as special wiring at its exact shapes,
# which the router treats as fixed, and only the listed nets stay regular.
exec python3 scripts/eco_splice.py hold --lef $tech_lef $patched $net_list $work/eco_scratch.def >@ stdout

read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $work/eco_scratch.def

set block [ord::get_db_block]
set listed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { lappend listed [$net getName] }
}
puts "nets to route: [llength $listed]"
if {![llength $listed]} { error "no listed net left to route in $work/eco_scratch.def" }

# Layers
# By default those of the block's own route. Each layer that gets a new shape is a mask to remake, so a patch
# can keep its nets lower (ECO_SIGNAL_LAYERS, ECO_CLOCK_LAYERS).
set signal_layers [expr {[info exists ::env(ECO_SIGNAL_LAYERS)] ? $::env(ECO_SIGNAL_LAYERS) : "M2-M6"}]
set clock_layers [expr {[info exists ::env(ECO_CLOCK_LAYERS)] ? $::env(ECO_CLOCK_LAYERS) : "M4-M6"}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Route
set_nets_to_route $listed
global_route -congestion_report_file $work/reports/eco_scratch_congestion.rpt
detailed_route -output_drc $work/reports/eco_scratch_drc.rpt -verbose 1

# Rules and antennas of the new routes
set channel [open $work/reports/eco_scratch_drc.rpt r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations != [detailed_route_num_drvs]} {
    error "the router counts [detailed_route_num_drvs] violations and its report $violations"
}
set antennas 0
foreach name $listed {
    incr antennas [check_antennas -verbose -net $name]
}
set report [open $work/reports/eco_scratch_checks.txt w]
puts $report "nets_routed [llength $listed]"
puts $report "drc_violations $violations"
puts $report "antenna_violations $antennas"
puts $report "route_seconds [expr {[clock seconds] - $started}]"
close $report
if {$violations || $antennas} {
    error "the ECO route left $violations rule and $antennas antenna violations, see $work/reports"
}

# Splice
write_def $work/eco_scratch_routed.def
exec python3 scripts/eco_splice.py splice --lef $tech_lef $patched $work/eco_scratch_routed.def $net_list \
    $work/eco_spliced.def >@ stdout
puts "ECO route: [llength $listed] nets in [expr {[clock seconds] - $started}] s"
