# SRAM clock pins and their gates, shared by the floorplan and routed-block checks
#
# Each SRAM clock pin must be driven, through buffers only, by the clock gate of its own wrapper, and that gate
# must be clocked from the pin's clock port and drive nothing else. A pin hung on the gate's input net, or on
# any other clock net, runs on every edge and takes back the power that the gate saves.

proc plain_name {name} { string map {\\ {}} $name }

proc through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKBUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend queue $output }
            } else {
                incr count
            }
        }
        incr count [llength [$current getBTerms]]
    }
    return $count
}

# Returns the number of SRAM clock pins and a list of problems
proc sram_gate_problems {block} {
    set gate_of {clk u_clock_gate rclk u_read_gate wclk u_write_gate}
    set clock_of {clk core_clk rclk core_clk wclk mdm_clk}
    set pins 0
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set wrapper [regsub {\.u_macro$} [plain_name [$inst getName]] ""]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $gate_of $pin]} continue
            incr pins
            set where "[plain_name [$inst getName]]/$pin"
            set expected "$wrapper.[dict get $gate_of $pin].u_icg"
            set gate [through_buffers [$iterm getNet]]
            if {$gate eq ""} {
                set port [clock_port [$iterm getNet]]
                lappend problems [expr {$port eq "" ? "$where has no driver" : "$where hangs on $port without a gate"}]
                continue
            }
            if {[plain_name [$gate getName]] ne $expected || ![string match ICG* [[$gate getMaster] getName]]} {
                lappend problems "$where driven by [plain_name [$gate getName]] ([[$gate getMaster] getName]), not $expected"
                continue
            }
            set port [clock_port [[$gate findITerm CLK] getNet]]
            if {$port ne [dict get $clock_of $pin]} {
                lappend problems "$where: gate clocked from [expr {$port eq "" ? "no port" : $port}]"
            }
            set sinks [sink_count [[$gate findITerm GCLK] getNet]]
            if {$sinks != 1} { lappend problems "$where: its gate drives $sinks sinks" }
        }
    }
    return [list $pins $problems]
}
