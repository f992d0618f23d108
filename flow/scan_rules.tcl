# Scan rules on the stitched block: an error lists what breaks them

set rule_block [ord::get_db_block]
set rule_problems {}

proc rule_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    return ""
}

# Port and inversion at the root of a net, through buffers, inverters and clock gates
proc rule_root {net} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [list [[lindex $ports 0] getName] 0] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "undriven [$net getName]" 0] }
    set inst [$driver getInst]
    set kind [rule_repeater $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
    } elseif {$kind ne ""} {
        set input [$inst findITerm A]
    } else {
        return [list "[$inst getName] ([[$inst getMaster] getName])" 0]
    }
    if {[$input getNet] eq "NULL"} { return [list "open input of [$inst getName]" 0] }
    lassign [rule_root [$input getNet]] port inverted
    return [list $port [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
}

# Pins and ports that a net reaches through buffers and inverters
proc rule_loads {net} {
    set pins {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach port [$current getBTerms] { lappend ports [$port getName] }
        foreach pin [$current getITerms] {
            if {[$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[rule_repeater $inst] ne ""} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            } else {
                lappend pins $pin
            }
        }
    }
    return [list $pins $ports]
}

# Plain flops outside the synchronizers, and scan enables
set sync_stage {\.sync_q[12](\\?\[[0-9]+\\?\])?\$}
set rule_flops {}
foreach inst [$rule_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set rule_flops $inst -1
    } elseif {[regexp {^DFF} $master]} {
        if {![string match DFFASRHQN* $master] && ![regexp $sync_stage [$inst getName]]} {
            lappend rule_problems "plain flop [$inst getName] ($master) outside the synchronizers"
        }
        continue
    } elseif {![string match ICG* $master]} {
        continue
    }
    set enable [[$inst findITerm SE] getNet]
    set root [expr {$enable eq "NULL" ? {unconnected 0} : [rule_root $enable]}]
    if {$root ne {scan_en 0}} { lappend rule_problems "SE of [$inst getName] from $root, not scan_en" }
}

# Chains from scan_in to scan_out: 15 on apb_clk, 14 on mdm_clk, the rest on core_clk
set core_lengths {}
for {set index 0} {$index < 16} {incr index} {
    set clock [expr {$index == 15 ? "apb_clk" : $index == 14 ? "mdm_clk" : "core_clk"}]
    set head [$rule_block findBTerm "scan_in\[$index\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        lappend rule_problems "chain $index has no scan_in"
        continue
    }
    set net [$head getNet]
    set length 0
    while {1} {
        lassign [rule_loads $net] pins ports
        set inputs {}
        foreach pin $pins {
            if {[[$pin getMTerm] getName] eq "SI" && [dict exists $rule_flops [$pin getInst]]} { lappend inputs $pin }
        }
        set outputs [lsearch -all -inline -glob $ports scan_out*]
        if {![llength $inputs] && $outputs eq [list "scan_out\[$index\]"]} break
        if {[llength $inputs] != 1 || [llength $outputs]} {
            lappend rule_problems "chain $index splits or ends after $length flops: [llength $inputs] scan inputs, ports {$outputs}"
            break
        }
        set flop [[lindex $inputs 0] getInst]
        if {[dict get $rule_flops $flop] >= 0} {
            lappend rule_problems "chain $index meets [$flop getName] of chain [dict get $rule_flops $flop]"
            break
        }
        dict set rule_flops $flop $index
        incr length
        set root [rule_root [[$flop findITerm CLK] getNet]]
        if {$root ne [list $clock 0]} { lappend rule_problems "[$flop getName] on chain $index ($clock) is clocked from $root" }
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend rule_problems "chain $index stops at [$flop getName], whose QN is open"
            break
        }
    }
    if {$clock eq "core_clk"} { lappend core_lengths $length }
}

foreach flop [dict keys [dict filter $rule_flops value -1]] {
    lappend rule_problems "scan flop [$flop getName] is off the chains"
}
if {[llength $core_lengths] == 14 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend rule_problems "core_clk chains hold [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}

if {[llength $rule_problems]} {
    error "scan rules: [llength $rule_problems] problems\n[join [lrange $rule_problems 0 19] \n]"
}
puts "scan rules: [dict size $rule_flops] scan flops on 16 chains, core_clk chains of [join [lsort -unique $core_lengths] { and }]"
