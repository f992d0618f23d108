# Clock trees of the routed block on its extracted wires: exits 1 on a miss or on anything it can't measure
#
#   make check_clocks_GRADE [CLOCK_DB=...odb CLOCK_SPEF=...spef] [CLOCK_SKEW_LIMIT=ps CLOCK_PORT_LIMIT=ps]

set failures 0
set passes 0

proc verdict {ok item text} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $item: $text"
    } else {
        incr failures
        puts "FAIL $item: $text"
    }
}

proc finish {} {
    global failures passes
    puts "clock check: $passes passed, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Inputs
foreach name {CLOCK_DB CLOCK_SPEF PLATFORM_DIR FLOW_SDC CORE_CLK_PERIOD THREADS} {
    if {![info exists ::env($name)]} {
        verdict 0 inputs "$name is not set"
        finish
    }
}
foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(FLOW_SDC)] {
    if {![file readable $path]} {
        verdict 0 inputs "can't read $path"
        finish
    }
}

# Limits in ps; the environment can tighten them to see the check fail
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 30.0}]
set port_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 30.0}]
# The plan's insertion for core_clk is the outline's (300 ps on the strip), noted against the measured mean
set insertion_aim 300.0
if {[info exists ::env(OUTLINE_FILE)]} {
    source $::env(OUTLINE_FILE)
    set insertion_aim [dict get $::outline insertion_aim]
}
set clocks {core_clk mdm_clk apb_clk}

if {[catch {
    source flow/common.tcl
    read_db $::env(CLOCK_DB)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(CLOCK_SPEF)
} message]} {
    verdict 0 inputs "can't load the block: $message"
    finish
}
set core_period [expr {[llength [get_clocks -quiet core_clk]] ? [get_property [get_clocks core_clk] period] : "none"}]
puts "block $::env(CLOCK_DB), wires from $::env(CLOCK_SPEF), corners $::corners, core_clk period $core_period ps"

# Parasitics
# Every driver in a clock network must have its extracted wire, or its arrivals would rest on no wire at all.
# The unannotated drivers that the SPEF leaves are unloaded SRAM outputs and the like, which are no concern here.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $text] \n]
if {![regexp {^Found ([0-9]+) unannotated drivers\.$} [lindex $lines 0] -> count]} {
    verdict 0 parasitics "unparsed annotation report: [lindex $lines 0]"
    finish
}
set listed 0
set bare {}
set unknown {}
# A port is listed too where it drives nothing (apb_pprot); it lies on a clock network only as a clock's source.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $name -> partial]} break
    incr listed
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        if {[sta::is_clock $pin]} { lappend bare $name }
    } elseif {[llength [get_ports -quiet $name]]} {
        if {$name in $clock_ports} { lappend bare $name }
    } else {
        lappend unknown $name
    }
}
set partial [expr {[info exists partial] ? $partial : "unread"}]
verdict [expr {$listed == $count && $partial eq "0" && ![llength $unknown] && ![llength $bare]}] parasitics \
    "$count drivers without wires ([llength $bare] on a clock[expr {[llength $bare] ? ": [lrange $bare 0 4]" : ""}]),\
    $partial partly annotated[expr {[llength $unknown] ? ", not found: [lrange $unknown 0 4]" : ""}]"

# SRAM clock pins
# Every clock pin of every SRAM must carry exactly one of the clocks; a pin taken off its tree carries none.
set memories [get_cells -hier -filter "is_memory == 1"]
set sram_pins {}
set loose {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {![get_property $pin is_clock] && [get_name $pin] ni {clk rclk wclk}} continue
    set names [lmap item [get_property $pin clocks] { get_name $item }]
    if {[llength $names] != 1 || [lindex $names 0] ni $clocks} {
        lappend loose "[get_full_name $pin] ([expr {[llength $names] ? [join $names /] : {no clock}}])"
        continue
    }
    dict lappend sram_pins [lindex $names 0] $pin
}
set counts [lmap clock $clocks { expr {[dict exists $sram_pins $clock] ? [llength [dict get $sram_pins $clock]] : 0} }]
verdict [expr {[llength $memories] > 0 && ![llength $loose]}] sram_pins \
    "[llength $memories] SRAMs, clock pins on [join $clocks /]: [join $counts /][expr {[llength $loose] ? ", on no single clock: [join [lrange $loose 0 4] {, }]" : ""}]"

# Port-path registers of each clock
if {[catch { set ports [port_registers] } message]} {
    verdict 0 port_registers "can't trace the port paths: $message"
    finish
}

# Arrivals
# Insertion and skew are taken over every sink, the SRAM pins included. Port-path registers are held to the
# mean over the registers alone, which is the mean that the port budgets count from.
set rows {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        verdict 0 $clock "no such clock"
        continue
    }
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_memory]} { lappend registers $pin }
    }
    set srams [expr {[dict exists $sram_pins $clock] ? [dict get $sram_pins $clock] : {}}]
    set port_pins [expr {[dict exists $ports $clock] ? [dict values [dict get $ports $clock]] : {}}]
    if {![llength $registers] || ![llength $port_pins]} {
        verdict 0 $clock "[llength $registers] registers and [llength $port_pins] port-path registers found"
        continue
    }

    foreach corner $::corners {
        set item "$clock $corner"
        if {[catch {
            set register_times [clock_arrivals $clock $corner $registers]
            set sram_times [clock_arrivals $clock $corner $srams]
            set port_times [clock_arrivals $clock $corner $port_pins]
        } message]} {
            verdict 0 $item $message
            continue
        }
        set all [concat [dict values $register_times] [dict values $sram_times]]
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set values [dict values $register_times]
        set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]

        set worst_port 0.0
        set worst_pin -
        dict for {pin time} $port_times {
            if {abs($time - $register_mean) >= abs($worst_port)} {
                set worst_port [expr {$time - $register_mean}]
                set worst_pin [get_full_name $pin]
            }
        }
        set worst_sram 0.0
        dict for {pin time} $sram_times {
            if {abs($time - $register_mean) >= abs($worst_sram)} { set worst_sram [expr {$time - $register_mean}] }
        }
        lappend rows [format "%-9s %-6s %6d %5d %8.1f %8.1f %8.1f %8.1f %9.1f %+9.1f %6d %+9.1f" $clock $corner \
            [llength $all] [llength $srams] $low $mean $high $skew $register_mean $worst_sram [llength $port_pins] $worst_port]

        set early -
        set late -
        dict for {pin time} [dict merge $register_times $sram_times] {
            if {$time == $low} { set early [get_full_name $pin] }
            if {$time == $high} { set late [get_full_name $pin] }
        }
        verdict [expr {$skew <= $skew_limit}] "skew $item" [format "%.1f ps over %d sinks with %d SRAM pins (at most %.0f),\
            earliest %s, latest %s" $skew [llength $all] [llength $srams] $skew_limit $early $late]
        verdict [expr {abs($worst_port) <= $port_limit}] "ports $item" [format "worst %+.1f ps from the registers' mean\
            over %d port-path registers (within %.0f), at %s" $worst_port [llength $port_pins] $port_limit $worst_pin]
        if {$clock eq "core_clk"} {
            puts [format "NOTE insertion %s: mean %.1f ps (%.1f to %.1f) against the design plan's aim of about %.0f ps, %+.1f ps" \
                $item $mean $low $high $insertion_aim [expr {$mean - $insertion_aim}]]
        }
    }
}

puts ""
puts [format "%-9s %-6s %6s %5s %8s %8s %8s %8s %9s %9s %6s %9s" clock corner sinks srams min_ps mean_ps max_ps skew_ps \
    reg_mean sram_off ports port_off]
puts [join $rows \n]
puts ""
finish
