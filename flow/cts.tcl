# Clock trees, the SRAMs hung on them, then setup and hold repair against the built trees

source flow/common.tcl
read_db $::env(FLOW_DIR)/5_detail_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates
# Every SRAM clock pin is driven by the clock gate of its own wrapper, which runs the pin only in the cycles that
# the SRAM is enabled. An ICGx1 can't drive the 25 fF of the pin within the clock slew limit, so each gate drives
# a buffer of its own beside the pin. Gate and buffer go in before the trees, so that the builder balances each
# gate with what it drives as a gated branch, as it does for the other gates, and hangs it early by their delay.
# Hung by hand after the trees, on the nets that suited a lone buffer, gates came 25 to 45 ps late.
#
# A BUFx12f drives the 25 fF of an SRAM clock pin about as fast as a leaf buffer drives its registers. A
# BUFx4f left 62 ps of slew at the slow corner, and a BUFx8 put the SRAMs up to 22 ps behind the registers'
# mean, for 31 ps of skew over all sinks; a BUFx16f gave 31 ps too, and the BUFx12f 28 ps.
set sram_buffer BUFx12f_ASAP7_75t_SL
set sram_buffers {}
foreach pin [get_pins -of_objects [get_cells -hier -filter "is_memory == 1"] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "[get_full_name $pin] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set root_name [[[$gate findITerm CLK] getNet] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $x $y
    insert_buffer -buffer_cell $sram_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_clkbuf -net_name sram_clk
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    dict set sram_buffers [get_full_name $pin] [list $pin $buffer $root_name $x $y $gate]
}
puts "SRAM clock pins behind their gates and buffers: [dict size $sram_buffers]"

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

# Clock tree buffers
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

# Every buffer of a tree, leaves and the stages above them
proc tree_buffers {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach inst [tree_cells $net] {
            lappend found $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $found
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set buffers_of {}
dict for {name entry} $sram_buffers {
    lassign $entry pin buffer root_name
    if {[dict exists $buffers_of $root_name]} continue
    set root [$block findNet $root_name]
    if {$root eq "NULL"} { error "no clock net $root_name after the tree" }
    dict set buffers_of $root_name [tree_buffers $root]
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
        lassign $entry pin buffer root_name x y gate
        set clock [clock_of $pin]
        if {![dict exists $means $clock]} { dict set means $clock [register_mean $clock] }
        set arrival [dict values [clock_arrivals $clock slow [list $pin]]]
        set input [dict values [clock_arrivals $clock slow [list [get_pins [$gate getName]/CLK]]]]
        dict set offsets $name [list [expr {$arrival - [dict get $means $clock]}] $input]
    }
    return $offsets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drivers of nets that took SRAM clock gates
# Four SRAM buffers on one BUFx8 net gave it 61 ps of slew, which made those four SRAMs and the net's seven leaves
# (about 135 registers) the latest sinks of the routed block, 13 to 21 ps behind the mean. Each such driver is
# resized, from its own size up, to the one that brings the registers below it nearest their clock's mean.
set sizes $clock_buffers
set loaded {}
dict for {name entry} $sram_buffers {
    lassign $entry pin buffer root_name x y gate
    dict set loaded [[[$gate findITerm CLK] getNet] getName] [clock_of $pin]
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

# SRAM clock gates to the registers' mean
# The builder balances a gated branch only roughly. The SRAMs furthest from the mean come first. Each tries the
# input nets of the tree buffers near it, leaf or not, nearest the arrival that it needs first, and a move stands
# only where it brings that SRAM nearer the mean and leaves no other SRAM more than 1 ps further off. The reach is
# short on core_clk, since a long stub on a net high in its tree delays every register below. The mdm_clk tree is
# one root buffer and its leaves in the west region, so its SRAMs may reach the root's input. An SRAM left early
# is padded below.
proc worst_other {offsets name} {
    set worst 0.0
    dict for {other entry} $offsets {
        if {$other ne $name} { set worst [expr {max($worst, abs([lindex $entry 0]))}] }
    }
    return $worst
}

set offsets [sram_offsets]
set first $offsets
foreach name [lsort -command {apply {{a b} {
    expr {abs([lindex [dict get $::offsets $b] 0]) > abs([lindex [dict get $::offsets $a] 0]) ? 1 : -1}
}}} [dict keys $sram_buffers]] {
    lassign [dict get $sram_buffers $name] pin buffer root_name x y gate
    lassign [dict get $offsets $name] offset input
    set clock [clock_of $pin]
    set reach [expr {($clock eq "core_clk" ? 30 : 100) * $dbu}]
    set aim [expr {$input - $offset}]
    set input_pin [$gate findITerm CLK]
    set candidates {}
    foreach tree_buffer [dict get $buffers_of $root_name] {
        if {[distance $tree_buffer $x $y] > $reach} continue
        set net [[$tree_buffer findITerm A] getNet]
        if {$net eq [$input_pin getNet]} continue
        set arrival [dict values [clock_arrivals $clock slow [list [get_pins [$tree_buffer getName]/A]]]]
        lappend candidates [list $net [expr {abs($arrival - $aim)}]]
    }
    set tried 0
    foreach candidate [lsort -real -index 1 [lsort -unique -index 0 $candidates]] {
        lassign $candidate net miss
        if {$miss >= abs($offset) || $tried == 3} break
        incr tried
        set before [$input_pin getNet]
        $input_pin disconnect
        $input_pin connect $net
        set trial [sram_offsets]
        set new_offset [lindex [dict get $trial $name] 0]
        if {abs($new_offset) < abs($offset) && [worst_other $trial $name] <= [worst_other $offsets $name] + 1.0} {
            set offsets $trial
            set offset $new_offset
        } else {
            $input_pin disconnect
            $input_pin connect $before
        }
    }
}
set offsets [sram_offsets]

# Early SRAMs padded
# Where even the latest net within reach leaves an SRAM early, a buffer ahead of its gate makes up the
# difference. Each size is tried, and the best stands only if it beats no buffer.
set pads {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_L}
foreach round {1 2} {
    dict for {name entry} $sram_buffers {
        set offset [lindex [dict get $offsets $name] 0]
        if {$offset > -4.0} continue
        lassign $entry pin buffer root_name x y gate
        set gate_clock [$gate findITerm CLK]
        set feed [$gate_clock getNet]
        lassign [$gate getLocation] gate_x gate_y
        insert_buffer -buffer_cell [lindex $pads 0] -load_pins [get_pins [$gate getName]/CLK] \
            -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
            -buffer_name sram_clkpad -net_name sram_clkpad
        set pad [[[$gate_clock getNet] getFirstOutput] getInst]
        set best ""
        set miss [expr {abs($offset)}]
        foreach size $pads {
            $pad swapMaster [[ord::get_db] findMaster $size]
            set trial [lindex [dict get [sram_offsets] $name] 0]
            if {abs($trial) < $miss} {
                set miss [expr {abs($trial)}]
                set best $size
            }
        }
        if {$best eq ""} {
            set padded [$gate_clock getNet]
            foreach iterm [$pad getITerms] { $iterm disconnect }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $padded
            $gate_clock connect $feed
        } else {
            $pad swapMaster [[ord::get_db] findMaster $best]
            puts [format "%s padded with %s" $name $best]
        }
        set offsets [sram_offsets]
    }
}
set settled [sram_offsets]
dict for {name entry} $sram_buffers {
    lassign $entry pin buffer root_name x y gate
    puts [format "%s from %s: %+.1f ps from the registers' mean, was %+.1f" $name \
        [[[$gate findITerm CLK] getNet] getName] [lindex [dict get $settled $name] 0] [lindex [dict get $first $name] 0]]
}

# Tree buffers left without loads
# A gate moved to another net can leave the tree buffer that drove it with nothing to drive, and such a buffer
# would only load its parent and burn power. These buffers are removed from the leaves up.
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {INPUT INOUT}} { return 1 }
    }
    return 0
}

set removed {}
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![has_load $output]} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set output [[$inst findITerm Y] getNet]
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] { $iterm disconnect }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }
}
puts "tree buffers without loads removed: [llength $removed] [lrange $removed 0 9]"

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
