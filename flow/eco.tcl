# Timing ECO on the routed block: repair on extracted wires, then route the changed nets again

source flow/common.tcl
read_db $::env(FLOW_DIR)/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

read_routed 7_route
report_timing_figures 8_eco_before

# Repair
# Fill comes out first, so that new and resized cells find room; the margins cover what a fresh extraction
# at sign-off reads differently from this one. Slew and load are repaired before and after hold, as on the
# global routes, and hold once more for what that took.
remove_fillers
global_route -start_incremental

# Leaves of spare flops
# A spare flop is an ungated register, and around most clusters every other register sits behind a clock gate,
# so the tree builder gave spare flops leaves of their own with few registers and long wires. Routed, those wires
# came out faster than the tree's estimate, and such a leaf arrived up to 12 ps ahead of the registers' mean,
# which set the skew over all sinks. Each leaf that drives a spare flop and at most eight registers takes the
# size and threshold that bring its registers nearest their clock's mean on the extracted wires.
set leaf_sizes [concat {*}[lmap vt {SL L} {
    lmap size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} { [ord::get_db] findMaster ${size}_ASAP7_75t_$vt }
}]]
set clock_means {}
set sized {}
foreach pin [get_pins -quiet spare_c*/CLK] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf [[$net getFirstOutput] getInst]
    if {[dict exists $sized $leaf]} continue
    dict set sized $leaf 1
    set registers [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![string match BUF* [[$leaf getMaster] getName]] || [llength $registers] > 8} continue
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![dict exists $clock_means $clock]} {
        set pins {}
        foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {![get_property [get_cells -of_objects $register] is_memory]} { lappend pins $register }
        }
        set times [dict values [clock_arrivals $clock slow $pins]]
        dict set clock_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set start [$leaf getMaster]
    set best $start
    set miss inf
    foreach size [concat [list $start] $leaf_sizes] {
        $leaf swapMaster $size
        set times [dict values [clock_arrivals $clock slow $registers]]
        set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $clock_means $clock]}]
        if {abs($error) < $miss} {
            set miss [expr {abs($error)}]
            set best $size
            set offset $error
        }
    }
    $leaf swapMaster $best
    puts [format "%s drives %d registers as %s (was %s), %+.1f ps from the registers' mean" [$leaf getName] \
        [llength $registers] [$best getName] [$start getName] $offset]
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
restore_port_buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/8_eco_congestion.rpt

# Route again, fill, check
detailed_route -output_drc $::env(FLOW_DIR)/reports/8_eco_drc.rpt -verbose 1
filler_placement [fill_cells]
global_connect
check_placement -verbose
report_route_checks 8_eco

extract_routed 8_eco

# Hold as sign-off reads it
# This session loads both corners, so each port budget counts from one register chosen for both, where sign-off
# loads one corner a run and chooses at that corner. Port paths then read up to 6 ps apart. Every endpoint that
# the sign-off view finds under the margin gets a delay cell just ahead of it: a BUFx2 for a few ps, and an HB
# delay cell for more. An endpoint whose setup at the slow corner could not take the cell is left and listed.
set short [signoff_view 8_eco]
puts "hold endpoints under $::env(HOLD_MARGIN) ps in the sign-off view: [dict size $short]"
if {[dict size $short]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    remove_fillers
    global_route -start_incremental
    set inserted 0
    set left {}
    dict for {name slack} $short {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "hold endpoint $name is not in the routed block" }
        set deficit [expr {$::env(HOLD_MARGIN) - $slack}]
        set cell [expr {$deficit <= 6.0 ? "BUFx2_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
        set room [expr {$deficit <= 6.0 ? 30.0 : 70.0}]
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $room} {
            lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $name $slack $setup]
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name hold_view \
            -net_name hold_view_net
        incr inserted
    }
    puts "hold cells inserted from the sign-off view: $inserted; left for want of setup: [llength $left]"
    foreach entry $left { puts "  $entry" }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/reports/8_eco_hold_congestion.rpt
    detailed_route -output_drc $::env(FLOW_DIR)/reports/8_eco_hold_drc.rpt -verbose 1
    filler_placement [fill_cells]
    global_connect
    check_placement -verbose
    report_route_checks 8_eco
    extract_routed 8_eco
}

report_stage 8_eco
report_timing_figures 8_eco
report_clock_tree 8_eco
save_stage 8_eco
