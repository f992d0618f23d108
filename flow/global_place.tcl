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

# Reset synchronizers
# Each reset port's synchronizer stands beside the port's pin with the register of its domain that takes the
# synchronized request first. Left to the placer, the core synchronizer followed its loads to the west end, 400 um
# from its pin on the east edge, so that the port's paths, bounded by one core_clk period, crossed the strip.
# The reset controller's other mdm_clk and apb_clk registers are held beside their own domain's pin as well: with
# only the core synchronizer held east, the placer pulled them after it, and the local trees of those two clocks
# followed them across the strip (apb_clk insertion 230 ps instead of 105). The cells are fixed while the placer
# runs, so that their loads gather around them, and legalized with the rest afterwards.
set reset_cells {
    core_rst_n {u_reset_ctrl.u_core_rst_sync.* u_reset_ctrl.rst_core_q*}
    mdm_rst_n  {u_reset_ctrl.u_mdm_rst_sync.* u_reset_ctrl.rst_mdm_q* u_reset_ctrl.u_sync_core_in_mdm.*
                u_reset_ctrl.u_sync_ack_core_to_mdm.* u_reset_ctrl.core_req_seen* u_reset_ctrl.mdm_link_locked*}
    apb_rst_n  {u_reset_ctrl.u_apb_rst_sync.* u_reset_ctrl.rst_apb_q* u_reset_ctrl.u_sync_core_in_apb.*
                u_reset_ctrl.u_sync_ack_core_to_apb.*}
}
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu) + 1.0}]
set core_x1 [expr {[$core_box xMax] / double($dbu) - 3.0}]
set core_y0 [expr {[$core_box yMin] / double($dbu) + 1.0}]
set core_y1 [expr {[$core_box yMax] / double($dbu) - 2.0}]
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set held_resets {}
dict for {port patterns} $reset_cells {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu, $core_x0), $core_x1)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, $core_y0), $core_y1)}]
    foreach pattern $patterns {
        set names [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] $pattern]]
        if {![llength $names]} { error "$port: no instance matches $pattern" }
        foreach name $names {
            set inst [$block findInst $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            lappend held_resets $inst
            # The next cell goes one row further in from the pin's edge.
            set y [expr {$y > $core_middle ? $y - 0.27 : $y + 0.27}]
        }
    }
}

global_placement -timing_driven -density $density
foreach inst $held_resets { $inst setPlacementStatus PLACED }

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
report_regions 4_global_place
save_stage 4_global_place
