# Scan stitch: sixteen chains by clock and by place, after the first global placement

set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]

# Clock port of a net, back through clock gates and buffers
set clock_sources {}
proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[dict exists $clock_sources $name]} { return [dict get $clock_sources $name] }
    set ports [$net getBTerms]
    if {[llength $ports]} {
        set source [[lindex $ports 0] getName]
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan stitch: clock net $name has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            error "scan stitch: clock net $name is driven by [$inst getName] ($master)"
        }
        set source [clock_source [$input getNet]]
    }
    dict set clock_sources $name $source
    return $source
}

# Scan flops by clock, each as {instance x y}
set domains {}
foreach inst [$scan_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "scan stitch: [$inst getName] has no clock" }
    set box [$inst getBBox]
    dict lappend domains [clock_source $clock_net] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock [dict keys $domains] {
    if {$clock ni {core_clk mdm_clk apb_clk}} { error "scan stitch: scan flops on $clock" }
}

# Each chain runs east along one band of flops and back west along the band above it, so that both of its
# ends lie at the west edge beside the scan ports. Bands hold equal counts, so chain lengths differ by one at most.
proc band_chains {flops count} {
    set rising [lsort -real -index 2 $flops]
    set total [llength $rising]
    set bands [expr {2 * $count}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set bounds {}
        foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}] [expr {2 * $chain + 2}]] {
            lappend bounds [expr {$total * $band / $bands}]
        }
        lassign $bounds first middle last
        set out [lsort -real -increasing -index 1 [lrange $rising $first [expr {$middle - 1}]]]
        set back [lsort -real -decreasing -index 1 [lrange $rising $middle [expr {$last - 1}]]]
        lappend chains [concat $out $back]
    }
    return $chains
}

proc port_y {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "scan stitch: no port $name" }
    set box [$port getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain 15 takes the apb_clk flops and chain 14 the mdm_clk flops. Chains 0 to 13 share the core_clk flops, and
# the southmost of them goes to the southmost scan_in port.
set plan {}
foreach {clock index} {apb_clk 15 mdm_clk 14} {
    if {![dict exists $domains $clock]} { error "scan stitch: no scan flop on $clock" }
    dict set plan $index [list $clock [lindex [band_chains [dict get $domains $clock] 1] 0]]
}
set core_ports [lsort -integer -index 1 [lmap index {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {
    list $index [port_y scan_in\[$index\]]
}]]
foreach port $core_ports chain [band_chains [dict get $domains core_clk] 14] {
    dict set plan [lindex $port 0] [list core_clk $chain]
}

# Links: the port or the previous flop's QN drives each SI
proc output_net {flop} {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $output connect $net
    }
    return $net
}

set tie_nets {}
set report [open $::env(FLOW_DIR)/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s %9s %s" chain clock flops wire_um "head / tail"]
foreach index [lsort -integer [dict keys $plan]] {
    lassign [dict get $plan $index] clock chain
    if {![llength $chain]} { error "scan stitch: chain $index is empty" }
    set head [$scan_block findBTerm scan_in\[$index\]]
    set net [$head getNet]
    if {$net eq "NULL"} { error "scan stitch: scan_in\[$index\] has no net" }
    set wire 0
    set previous {}
    foreach entry $chain {
        lassign $entry flop x y
        [$flop findITerm SI] connect $net
        if {[llength $previous]} {
            set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
        set net [output_net $flop]
    }

    # scan_out is tied low in the RTL through a buffer; that buffer now takes the chain's last QN.
    set tail [$scan_block findBTerm scan_out\[$index\]]
    set driver [[$tail getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan stitch: scan_out\[$index\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $net

    puts $report [format "%-6d %-8s %6d %9.1f %s / %s" $index $clock [llength $chain] [expr {double($wire) / $scan_dbu}] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}

# Tie cells left without a load
foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    set tie [[lindex $terms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
close $report
puts "scan stitch: [dict size $plan] chains"

source flow/scan_rules.tcl
