# Global placement, with the scan and spare hooks around it, then port buffers and electrical repair

source flow/common.tcl
read_db $::env(FLOW_DIR)/3_tapcell.odb
read_constraints

# The scan swap replaces each flop by its scan twin in place; the outline already allows for the larger cells.
if {$::env(SCAN_SWAP_TCL) ne ""} { source $::env(SCAN_SWAP_TCL) }

# Target density: the free rows' utilization plus 10 points, so that repair and the clock tree find room
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}] }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set density [expr {min(0.90, $cell_area / $row_area + 0.10)}]
puts [format "free-row utilization %.3f, target density %.3f" [expr {$cell_area / $row_area}] $density]
global_placement -timing_driven -density $density

# Spare cells take their fixed sites now, so that the spare flops join the chains and the clock trees.
if {$::env(SPARE_CELLS_TCL) ne ""} { source $::env(SPARE_CELLS_TCL) }

# Chains are stitched by location once the flops have a place.
if {$::env(SCAN_STITCH_TCL) ne ""} { source $::env(SCAN_STITCH_TCL) }

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# Setup repair
# The clocks are still ideal here. The HB delay cells stay barred (flow/common.tcl), so they remain free for hold
# repair at the SRAM inputs.
set repair_report [open $::env(FLOW_DIR)/reports/4_global_place_repair.txt w]
puts $repair_report [format "before  wns_ps %.1f  tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
repair_timing -setup
puts $repair_report [format "after   wns_ps %.1f  tns_ps %.1f" [worst_slack -max] [total_negative_slack -max]]
puts $repair_report "hb_delay_cells [llength [get_cells -filter {ref_name =~ HB*}]]"
close $repair_report

report_stage 4_global_place
save_stage 4_global_place
