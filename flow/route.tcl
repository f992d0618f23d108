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
save_stage 7_route
