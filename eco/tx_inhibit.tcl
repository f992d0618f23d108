# Transmit inhibit on the base's spare cells: TX_CTRL.inhibit at 0x114, which holds back the scheduler's release
#
# The patched RTL adds one register and changes three next-state functions:
#   inhibit      <= rst ? 0 : (write of 0x114 ? wdata[0] : inhibit)
#   rb_rdata[0]  gains the read-back term rd(0x114) & inhibit
#   rb_err       loses the unmapped-address error at 0x114
#   release_open  = ok & drain_ok & ~inhibit, in place of ok & drain_ok in take_release and late
# Every connection below is made in metal on cells that the base already holds. The nets that synthesis named
# freely (the reset tree, ok & drain_ok, the old D inputs) come from scripts/eco_map.py, which finds them by
# their logic function in the base's netlist.

source flow/common.tcl
read_db $::env(ECO_BASE_DB)
source $::env(ECO_NETS_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_DIR)/reports/tx_inhibit.txt w]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc register_flop {register} {
    set block [ord::get_db_block]
    foreach suffix {{} {$_DFF_P_} {$_DFFE_PP_}} {
        set inst [$block findInst "$register$suffix"]
        if {$inst ne "NULL"} { return $inst }
    }
    error "eco: no flop for register $register"
}

# Where a net's driver sits, or its first load for a port or tie net
proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [center [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] { return [center [$iterm getInst]] }
    error "eco: net [$net getName] has no cell"
}

# Spare cells by kind, from the names that the base's flow gives them
set spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|NAND2|NOR2|INV|AO22|AOI22|OAI22|XOR2|BUF|AND2|OR2|HB1)x} $master -> kind]} continue
    dict lappend spares $kind $inst
}
if {![dict size $spares]} { error "eco: the base holds no spare cells" }
set used {}

proc nearest_spare {kind place} {
    global spares used
    if {![dict exists $spares $kind]} { error "eco: no spare of kind $kind" }
    set best NULL
    set best_distance {}
    foreach inst [dict get $spares $kind] {
        if {$inst in $used} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco: every spare of kind $kind is taken" }
    lappend used $best
    return $best
}

# Nets whose pins change, for the router and for the wiring check
set changed {}
proc touch {net} {
    global changed
    if {[$net getName] ni $changed} { lappend changed [$net getName] }
}

# A spare's tie net is dont_touch in the base, so that repair leaves it alone
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Inhibit register: the spare scan flop nearest to the scheduler's register read port. It already sits on
# core_clk's ungated tree and on a chain, so only D changes.
set rdata_flop [register_flop {u_burst_buf.u_sched.rb_rdata[0]}]
set err_flop [register_flop u_burst_buf.u_sched.rb_err]
lassign [center $rdata_flop] x1 y1
lassign [center $err_flop] x2 y2
set inhibit_flop [nearest_spare SDFH [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
set inhibit_n [[$inhibit_flop findITerm QN] getNet]
set clock_net [[$inhibit_flop findITerm CLK] getNet]
puts $report "inhibit register: [$inhibit_flop getName] ([[$inhibit_flop getMaster] getName]), clock net [$clock_net getName]"

# The register that the spare flop now holds, by its name in the patched RTL's synthesis, for equivalence
set channel [open $::env(ECO_DIR)/registers.txt w]
puts $channel "[$inhibit_flop getName] u_burst_buf.u_sched.inhibit\$_DFFE_PP_"
close $channel

# Signal names used below
#   n:REG     complement of a register (its flop's QN)
#   rst_n     complement of the core reset: the copy of the reset tree nearest to the gate
#   gate:NAME output of a gate of this list
proc signal_net {signal place} {
    global eco_nets inhibit_n gate_nets
    switch -glob -- $signal {
        n:* { return [net_named [dict get $eco_nets signal:[string range $signal 2 end]]] }
        gate:* { return [dict get $gate_nets [string range $signal 5 end]] }
        inhibit_n { return $inhibit_n }
        d:* { return [net_named [dict get $eco_nets $signal]] }
        rst - rst_n - release_ok {
            # The nearest copy, unless one wired on M4 and below lies within 50 um: rewiring that one leaves
            # the upper masks as they are. The reset tree's root is such a copy, but far off, and a long load
            # on it would slow every reset path.
            set low [expr {[dict exists $eco_nets ${signal}_low] ? [dict get $eco_nets ${signal}_low] : {}}]
            set best {}
            foreach name [dict get $eco_nets $signal] {
                lassign [net_place [net_named $name]] x y
                set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
                if {$name in $low && $distance <= 50 * [[ord::get_db_block] getDbUnitsPerMicron]} {
                    set distance [expr {$distance - 1e9}]
                }
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $name $distance] }
            }
            if {$best eq ""} { error "eco: no net for $signal" }
            return [net_named [lindex $best 0]]
        }
        default { error "eco: unknown signal $signal" }
    }
}

# The gates, in order of their inputs: name, kind, pins
set gates {
    addr_lo      NAND2 {A n:addr0 B n:addr1}
    addr_mid     NAND2 {A n:addr3 B n:addr5}
    addr_hi      NAND2 {A n:addr6 B n:addr7}
    addr_set     NOR2  {A n:addr2 B n:addr4}
    addr_zero    NOR2  {A gate:addr_lo B gate:addr_mid}
    addr_part    NAND2 {A gate:addr_zero B gate:addr_set}
    hit          NOR2  {A gate:addr_part B gate:addr_hi}
    req_write    NOR2  {A n:req B n:write}
    write        INV   {A n:write}
    req_read     NOR2  {A n:req B gate:write}
    write_n      NAND2 {A gate:req_write B gate:hit}
    write_hit    INV   {A gate:write_n}
    read_n       NAND2 {A gate:req_read B gate:hit}
    read_set     NOR2  {A gate:read_n B inhibit_n}
    rdata_next   AO22  {A1 gate:read_set A2 rst_n B1 d:u_burst_buf.u_sched.rb_rdata[0] B2 d:u_burst_buf.u_sched.rb_rdata[0]}
    err_old_n    INV   {A d:u_burst_buf.u_sched.rb_err}
    err_next     NOR2  {A gate:err_old_n B gate:hit}
    hold         AOI22 {A1 gate:write_hit A2 n:wdata0 B1 gate:write_n B2 inhibit_n}
    inhibit_next AND2  {A gate:hold B rst_n}
    release_open AND2  {A release_ok B inhibit_n}
}

# Each gate takes the free spare of its kind nearest to the cells it joins, and its inputs leave the cluster's
# tie net.
set release_ok_net [signal_net release_ok [center $rdata_flop]]
set release_loads [lmap iterm [$release_ok_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set gate_nets {}
set gate_places {}
puts $report [format "%-13s %-28s %-24s %s" gate spare master inputs]
foreach {name kind pins} $gates {
    set places {}
    dict for {pin signal} $pins {
        if {[string match gate:* $signal]} {
            lappend places [dict get $gate_places [string range $signal 5 end]]
        } elseif {$signal eq "inhibit_n"} {
            lappend places [center $inhibit_flop]
        } elseif {$signal ni {rst rst_n release_ok}} {
            lappend places [net_place [signal_net $signal {0 0}]]
        }
    }
    if {$name eq "release_open"} { lappend places [net_place $release_ok_net] }
    if {![llength $places]} { lappend places [center $inhibit_flop] }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0] / [llength $places]}]
        set y [expr {$y + [lindex $place 1] / [llength $places]}]
    }

    set spare [nearest_spare $kind [list $x $y]]
    $spare setDoNotTouch 0
    set inputs {}
    dict for {pin signal} $pins {
        set net [expr {$signal eq "release_ok" ? $release_ok_net : [signal_net $signal [list $x $y]]}]
        reconnect [$spare findITerm $pin] $net
        lappend inputs "$pin=[$net getName]"
    }
    set output [$spare findITerm Y]
    if {[$output getNet] ne "NULL"} { error "eco: spare [$spare getName] drives a net already" }
    set net [odb::dbNet_create $block eco_$name]
    $output connect $net
    touch $net
    dict set gate_nets $name $net
    dict set gate_places $name [center $spare]
    puts $report [format "%-13s %-28s %-24s %s" $name [$spare getName] [[$spare getMaster] getName] [join $inputs " "]]
}

# Next states and the release: the flops' D pins and the release's two loads move to the new gates
reconnect [$inhibit_flop findITerm D] [dict get $gate_nets inhibit_next]
reconnect [$rdata_flop findITerm D] [dict get $gate_nets rdata_next]
reconnect [$err_flop findITerm D] [dict get $gate_nets err_next]
foreach iterm $release_loads {
    reconnect $iterm [dict get $gate_nets release_open]
    puts $report "release load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to eco_release_open"
}

# The changed nets lose their wires, and only they are routed again
foreach name $changed {
    set net [net_named $name]
    if {[$net isSpecial]} { error "eco: special net $name would change" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set channel [open $::env(ECO_DIR)/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts $report "spares used [llength $used], nets changed [llength $changed]"
close $report

write_db $::env(ECO_DIR)/1_edit.odb
write_def $::env(ECO_DIR)/1_edit.def
