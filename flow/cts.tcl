# Clock trees, the SRAMs hung on them, then setup and hold repair against the built trees

source flow/common.tcl
read_db $::env(FLOW_DIR)/5_detail_place.odb
read_constraints

# SRAM clock pins off
# The tree builder would put the SRAMs on a tree of their own and clock them apart from the registers.
# They come off their clock nets here and are hung on the register trees once those are built.
set sram_clocks {}
foreach pin [get_pins -of_objects [get_cells -hier -filter "is_memory == 1"] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict set sram_clocks [get_full_name $pin] [list $pin $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off: [dict size $sram_clocks]"

# Trees
# Clock wires are estimated as M5 rather than by the platform's clock value, which has 2.7 times M5's resistance
# and would give the trees far more buffers and latency than the routed wires need. The clock pins' slew limit
# is sign-off's 60 ps, held here at the slow corner, where slews are longest.
set_wire_rc -clock -layer M5
set_max_transition 60 -clock_path [all_clocks]

# The trees are built of SLVT buffers, because an LVT stage costs 30 to 40 ps at the slow corner and core_clk
# needs eleven or twelve of them to cover the strip (392 ps). The SLVT tree routed at 305 ps with 110 buffers
# fewer, and repair then took fewer hold buffers and less SLVT in the logic.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# A bound on skew that only the team's router takes comes from the tools' settings (CTS_TOOL_ARGS).
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : {}}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none {*}$tool_args

# SRAM clock pins back on
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the input net of a leaf buffer of its
# tree, so it sees one leaf stage, as the registers do, and adds no load to a leaf net.
proc tree_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
        lappend found $inst
    }
    return $found
}

# A buffer that drives only clock gates sits above the leaves, and its net arrives far too early for an SRAM.
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![string match ICG* [$master getName]]} { return 1 }
    }
    return 0
}

proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach inst [tree_cells $net] {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[llength [tree_cells $output]]} {
                lappend nets $output
            } elseif {[drives_registers $output]} {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A BUFx12f drives the 25 fF of an SRAM clock pin about as fast as a leaf buffer drives its registers. A
# BUFx4f left 62 ps of slew at the slow corner, and a BUFx8 put the SRAMs up to 22 ps behind the registers'
# mean, for 31 ps of skew over all sinks; a BUFx16f gave 31 ps too, and the BUFx12f 28 ps.
set sram_buffer BUFx12f_ASAP7_75t_SL
set leaves_of {}
set sram_buffers {}
dict for {name entry} $sram_clocks {
    lassign $entry pin iterm root_name
    if {![dict exists $leaves_of $root_name]} {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} { error "no clock net $root_name after the tree" }
        dict set leaves_of $root_name [leaf_buffers $root]
    }
    set leaves [dict get $leaves_of $root_name]
    if {![llength $leaves]} { error "$root_name has no leaf buffer for $name" }

    lassign [centre [$iterm getBBox]] x y
    set nearest [lindex [lsort -integer -index 1 [lmap leaf $leaves { list $leaf [distance $leaf $x $y] }]] 0 0]
    set parent [[$nearest findITerm A] getNet]
    $iterm connect $parent
    insert_buffer -buffer_cell $sram_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clkbuf -net_name sram_clk
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    dict set sram_buffers $name [list $pin $buffer $root_name $x $y]
}

# SRAM pins against the registers' mean
# Offsets are taken at the slow corner on the placement's wires with the clock wires estimated as M5, which
# came within 6 ps of the routed SRAM offsets.
proc clock_of {pin} {
    return [get_name [lindex [get_property $pin clocks] 0]]
}

proc register_mean {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} { lappend pins $pin }
    }
    set times [dict values [clock_arrivals $clock slow $pins]]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc sram_offsets {} {
    estimate_parasitics -placement
    set offsets {}
    set means {}
    dict for {name entry} $::sram_buffers {
        lassign $entry pin buffer root_name
        set clock [clock_of $pin]
        if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
        set arrival [dict values [clock_arrivals $clock slow [list $pin]]]
        set input [dict values [clock_arrivals $clock slow [list [get_pins [$buffer getName]/A]]]]
        dict set offsets $name [list [expr {$arrival - [dict get $means $clock]}] $input]
    }
    return $offsets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drivers of nets that took SRAM buffers
# Four SRAM buffers on one BUFx8 net gave it 61 ps of slew, which made those four SRAMs and the net's seven leaves
# (about 135 registers) the latest sinks of the routed block, 13 to 21 ps behind the mean. Each such driver is
# resized, from its own size up, to the one that brings the registers below it nearest their clock's mean.
set sizes $clock_buffers
set loaded {}
dict for {name entry} $sram_buffers {
    lassign $entry pin buffer
    dict set loaded [[[$buffer findITerm A] getNet] getName] [clock_of $pin]
}
set means {}
dict for {net_name clock} $loaded {
    if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    set start [lsearch $sizes [[$driver getMaster] getName]]
    if {$start < 0} continue
    set registers {}
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lappend registers [lindex [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] \
            -filter "direction == input"] 0]
    }
    if {![llength $registers]} continue
    set best [$driver getMaster]
    set miss inf
    foreach size [lrange $sizes $start end] {
        $driver swapMaster [[ord::get_db] findMaster $size]
        set times [dict values [clock_arrivals $clock slow $registers]]
        set error [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $means $clock])}]
        if {$error < $miss} {
            set miss $error
            set best [$driver getMaster]
        }
    }
    $driver swapMaster $best
    puts [format "%s drives %s as %s, %.1f ps from the registers' mean" [$driver getName] $net_name [$best getName] $miss]
}

# SRAM buffers to the registers' mean
# The nearest leaf's net may still be a late one. The SRAMs furthest from the mean come first, and each moves to
# the input net of the leaf within 40 um whose arrival brings it nearest the mean. A move stands only where it
# brings that SRAM nearer and leaves no SRAM of the block further off.
set reach [expr {40 * $dbu}]
set offsets [sram_offsets]
set first $offsets
foreach name [lsort -command {apply {{a b} {
    expr {abs([lindex [dict get $::offsets $b] 0]) > abs([lindex [dict get $::offsets $a] 0]) ? 1 : -1}
}}} [dict keys $sram_buffers]] {
    lassign [dict get $sram_buffers $name] pin buffer root_name x y
    lassign [dict get $offsets $name] offset input
    set clock [clock_of $pin]
    set aim [expr {$input - $offset}]
    set input_pin [$buffer findITerm A]
    set before [$input_pin getNet]
    set best $before
    set miss [expr {abs($offset)}]
    foreach leaf [dict get $leaves_of $root_name] {
        if {[distance $leaf $x $y] > $reach} continue
        set candidate [dict values [clock_arrivals $clock slow [list [get_pins [$leaf getName]/A]]]]
        if {abs($candidate - $aim) < $miss} {
            set miss [expr {abs($candidate - $aim)}]
            set best [[$leaf findITerm A] getNet]
        }
    }
    if {$best eq $before} continue
    $input_pin disconnect
    $input_pin connect $best
    set trial [sram_offsets]
    set worst_before [tcl::mathfunc::max {*}[lmap entry [dict values $offsets] { expr {abs([lindex $entry 0])} }]]
    set worst_after [tcl::mathfunc::max {*}[lmap entry [dict values $trial] { expr {abs([lindex $entry 0])} }]]
    if {abs([lindex [dict get $trial $name] 0]) < abs($offset) && $worst_after <= $worst_before} {
        set offsets $trial
    } else {
        $input_pin disconnect
        $input_pin connect $before
    }
}
set settled [sram_offsets]
dict for {name entry} $sram_buffers {
    lassign $entry pin buffer
    puts [format "%s from %s: %+.1f ps from the registers' mean, was %+.1f" $name \
        [[[$buffer findITerm A] getNet] getName] [lindex [dict get $settled $name] 0] [lindex [dict get $first $name] 0]]
}

# Constraints against the built trees
# The port budgets count from each clock's mean arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_figures 6_cts_tree

# Setup, then hold at both corners
# The HB delay cells are freed for hold alone: at an SRAM input one of them does the work of about five buffers.
repair_timing -setup
restore_port_buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 6_cts
report_timing_figures 6_cts

# Clock report on the trees' own wire value
# Repair above reads the clock wires at the platform's value, which put the LVT tree 117 ps later than routed
# and its skew over all sinks at twice the routed figure. The clock report takes them as M5, as the trees are
# built, which came within 3 ps of the routed skew.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_tree 6_cts
save_stage 6_cts
