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
# at sign-off reads differently from this one. Setup is repaired to 25 ps, since the block keeps at least
# 20.7 ps at SS and the hold cells and the reroute after this repair take a few ps back. Slew and load are
# repaired before and after hold, as on the global routes, and hold once more for what that took.
remove_fillers
global_route -start_incremental

# Clock gates and leaves to the registers' mean
# Routed, a gated branch or a leaf lands a few ps off the tree's estimate, and the skew over all sinks (22 ps at
# most, SRAM pins included) is set by the earliest and the latest of them. A spare flop's leaf, with few registers
# and a long wire, came out up to 12 ps early; the LMS capture gate's branch came out 11 ps late at SS and 5 ps at
# FF, the LVT gate being slower at SS than the SLVT buffers around it. Each gate, then each leaf, whose sinks sit
# more than 4 ps from their clock's mean at either corner takes the size and threshold that bring them nearest,
# judged at the worse of the two corners on the extracted wires.
proc clock_sinks {clock} {
    set groups {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict lappend groups [[$driver getInst] getName] $pin }
    }
    return $groups
}

proc register_means {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} { lappend pins $pin }
    }
    set means {}
    foreach corner {slow fast} {
        set times [dict values [clock_arrivals $clock $corner $pins]]
        dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

proc miss {clock means pins} {
    set worst 0.0
    foreach corner {slow fast} {
        set times [dict values [clock_arrivals $clock $corner $pins]]
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $corner]}]
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

proc gate_above {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
}

proc best_size {inst masters clock means pins} {
    set start [$inst getMaster]
    set best $start
    set least [miss $clock $means $pins]
    set first $least
    foreach master $masters {
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        set trial [miss $clock $means $pins]
        if {$trial < $least} {
            set least $trial
            set best $master
        }
    }
    $inst swapMaster $best
    if {$best ne $start} {
        puts [format "%s as %s (was %s): %.1f ps from the mean, was %.1f" [$inst getName] [$best getName] \
            [$start getName] $least $first]
    }
}

set block [ord::get_db_block]
set gate_sizes [concat {*}[lmap vt {SL L} {
    lmap size {ICGx1 ICGx2 ICGx3 ICGx4} { [ord::get_db] findMaster ${size}_ASAP7_75t_$vt }
}]]
set leaf_sizes [concat {*}[lmap vt {SL L} {
    lmap size {BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} { [ord::get_db] findMaster ${size}_ASAP7_75t_$vt }
}]]
# An SRAM pin's 25 fF needs a BUFx8 at least within the clock slew limit.
set sram_sizes [concat {*}[lmap vt {SL L} {
    lmap size {BUFx8 BUFx12f BUFx16f} { [ord::get_db] findMaster ${size}_ASAP7_75t_$vt }
}]]
foreach clock {core_clk mdm_clk apb_clk} {
    set means [register_means $clock]
    set groups [clock_sinks $clock]
    set branches {}
    dict for {name pins} $groups {
        set driver [$block findInst $name]
        set gate [expr {[string match ICG* [[$driver getMaster] getName]] ? $driver : [gate_above $driver]}]
        if {$gate ne ""} { dict lappend branches [$gate getName] {*}$pins }
    }
    dict for {name pins} $branches {
        if {[miss $clock $means $pins] <= 4.0} continue
        best_size [$block findInst $name] $gate_sizes $clock $means $pins
    }
    dict for {name pins} $groups {
        set leaf [$block findInst $name]
        if {![string match BUF* [[$leaf getMaster] getName]] || [miss $clock $means $pins] <= 4.0} continue
        set sizes [expr {[string match sram_clkbuf* $name] ? $sram_sizes : $leaf_sizes}]
        best_size $leaf $sizes $clock $means $pins
    }
}

# Port buffers beside their pins
# Repair can leave a port's own buffer far from its pin, and the port then drives a long wire. The APB inputs ran
# about 95 um to their buffers, with 112 ps of slew at the pin at SS, where the hand-off views' tables read hold
# up to 7.3 ps better than flat timing. Each such buffer moves beside its pin, so that the port drives a short
# wire and the long one lies inside the block. Clock ports keep their root buffers where the trees put them. The
# moves come ahead of the repair, which then sizes a moved buffer for its longer wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [string match clkbuf* [$inst getName]]} continue
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] inst_x inst_y
    if {abs($inst_x - $x) + abs($inst_y - $y) < 10 * $dbu} continue
    $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    incr moved
}
puts "port buffers moved beside their pins: $moved"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 25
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
