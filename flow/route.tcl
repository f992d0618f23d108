# Global and detailed routing, fill, and timing on the extracted wires

source flow/common.tcl
read_db $::env(FLOW_DIR)/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Layers
# Signals use M2 to M6, since the supply straps fill M7. The upper levels of the clock trees keep to M4 and above,
# their leaves go where the pins are.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Global route
# A route that does not converge stops the stage here, with the congestion report kept.
global_route -congestion_report_file $::env(FLOW_DIR)/reports/7_route_congestion.rpt
estimate_parasitics -global_routing
report_timing_figures 7_route_global
report_clock_tree 7_route_global

# Repair on the global routes
# Slew and load are repaired with a tenth of each limit in hand, and again after hold, since hold repair can
# leave a delay cell before several SRAM pins that breaks the slow corner's 320 ps limit. Hold is then
# repaired once more for what that took. The HB delay cells are freed for hold alone, as after the tree.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup
restore_port_buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/7_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_figures 7_route_repair

# Antennas
# The kit's technology LEF has no antenna rules and the library no diode, so the check finds nothing to repair.
# A violation stops the stage rather than pass unrepaired.
if {[check_antennas -report_file $::env(FLOW_DIR)/reports/7_route_antenna_global.txt] > 0} {
    error "antenna violations on the global routes, and no diode to repair them with"
}

# Detailed route
detailed_route -output_drc $::env(FLOW_DIR)/reports/7_route_drc.rpt -verbose 1

# Fill
filler_placement [fill_cells]
global_connect
check_placement -verbose

# Checks after fill
report_route_checks 7_route

# Timing on extracted wires
extract_routed 7_route
report_timing_figures 7_route
report_clock_tree 7_route

# SLVT share
# The flow holds SLVT to 30% of the standard cells before the routed ECO, so that the ECO has room under the
# specification's 32%. Physical-only cells are not counted, as in the own targets check.
set physical {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [$master getType] in $physical || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
    if {![regexp {_ASAP7_75t_(L|SL)$} $master_name -> vt]} { error "$master_name is neither LVT nor SLVT" }
    incr cells
    if {$vt eq "SL"} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set summary [format "slvt %d of %d cells, %.1f%% (flow limit 30%%)" $slvt $cells $share]
set channel [open $::env(FLOW_DIR)/reports/7_route_slvt.txt w]
puts $channel $summary
close $channel
puts $summary
if {$share > 30.0} { error "SLVT share over the flow's limit of 30%" }

save_stage 7_route
