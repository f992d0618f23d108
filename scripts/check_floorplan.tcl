# Floorplan and scan targets of the placed block, from its DEF: exits 1 on any miss
#
#   FLOORPLAN_DEF=build/flow/5_detail_place.def PLATFORM_DIR=build/platform/asap7_m7 OUTLINE_FILE=flow/outline_strip.tcl \
#       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
#
# The rules that differ between the outlines (aspect, least height, starting utilization, SRAM rows and regions,
# halos) come from the outline's file.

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

proc note {item text} { puts "NOTE $item: $text" }

proc finish {} {
    global failures passes
    puts "floorplan check: $passes passed, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Inputs
foreach name {FLOORPLAN_DEF PLATFORM_DIR OUTLINE_FILE} {
    if {![info exists ::env($name)]} {
        verdict 0 inputs "$name is not set"
        finish
    }
}
set def_path $::env(FLOORPLAN_DEF)
set platform $::env(PLATFORM_DIR)
if {[catch {source $::env(OUTLINE_FILE)} message] || ![info exists ::outline]} {
    verdict 0 inputs "can't read the outline $::env(OUTLINE_FILE): $message"
    finish
}
foreach key {name aspect least_height utilization regions macros south_macros west_macros halo} {
    if {![dict exists $::outline $key]} {
        verdict 0 inputs "the outline $::env(OUTLINE_FILE) gives no $key"
        finish
    }
}
note outline "[dict get $::outline name] ($::env(OUTLINE_FILE))"
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend lefs $platform/lef/$macro.lef
}
foreach path [concat $lefs [list $def_path]] {
    if {![file readable $path]} {
        verdict 0 inputs "can't read $path"
        finish
    }
}
foreach path $lefs { read_lef $path }
read_def $def_path

# The DEF's own counts, against what was read
set channel [open $def_path r]
set declared {}
while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS)\s+([0-9]+)\s*;} $line -> section count]} { dict set declared $section $count }
}
close $channel
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 inputs "no design in $def_path"
    finish
}
set read_counts [dict create COMPONENTS [llength [$block getInsts]] PINS [llength [$block getBTerms]]]
foreach section {COMPONENTS PINS} {
    if {![dict exists $declared $section]} {
        verdict 0 inputs "$def_path has no $section section"
        finish
    }
}
set declared [dict filter $declared key COMPONENTS PINS]
set complete [expr {[dict get $declared COMPONENTS] == [dict get $read_counts COMPONENTS] &&
                    [dict get $declared PINS] == [dict get $read_counts PINS]}]
verdict $complete inputs "[file tail $def_path] declares $declared, read $read_counts"
if {!$complete} finish

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Outline
# Width to height within the outline's bounds (the strip 5:1 within 1%, the compact 1.9 to 2.1), and tall enough
# that the coefficient SRAMs stand in the core.
set aspect [expr {$core_width / $core_height}]
lassign [dict get $::outline aspect] aspect_low aspect_high
verdict [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] aspect \
    [format "core %.3f x %.3f um, %.3f:1 (%s to %s)" $core_width $core_height $aspect $aspect_low $aspect_high]
set least_height [dict get $::outline least_height]
verdict [expr {$core_height >= $least_height - 1e-6}] height [format "core height %.3f um (at least %.2f)" $core_height $least_height]

# Utilization
# The starting figure counts the synthesized cells (as scan flops) and the SRAMs, not the buffers and taps that
# layout added, and must lie within the outline's bounds: the strip the specification's 62% within one point,
# the compact at least 70%.
set netlist_area 0.0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] ni {TIMING DIST}} { set netlist_area [expr {$netlist_area + $area}] }
}
set core_area [expr {$core_width * $core_height}]
set starting [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
note utilization [format "placed %.1f%% with the layout's buffers (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
    $placed $placed_area $macro_area $core_area]
lassign [dict get $::outline utilization] utilization_low utilization_high
verdict [expr {$starting >= $utilization_low && $starting <= $utilization_high}] utilization \
    [format "starting %.2f%% (%s%% to %s%%)" $starting $utilization_low $utilization_high]

# SRAMs
# Each stands upright (R0 or MY), inside the core. The outline's south SRAMs (coefficient and capture) are flush
# with the south edge, and its west SRAMs (the burst buffer's register files) lie in the west region.
proc box_text {box} {
    global dbu
    format "(%.3f %.3f) (%.3f %.3f)" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set planned_macros {fakeram_256x128 4 fakeram_256x64 4 fakeregfile_128x64 8}
set west_end [expr {[$core xMin] + round([lindex [dict get $::outline regions] 2] * $dbu)}]
set south_macros [dict get $::outline south_macros]
set west_macros [dict get $::outline west_macros]
set macros {}
set found {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    dict incr found $master
    lappend macros $inst
    set name "[$inst getName] ($master)"
    set box [$inst getBBox]
    set problems {}
    if {![$inst isPlaced]} { lappend problems "not placed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {$master in $south_macros && [$box yMin] != [$core yMin]} { lappend problems "not flush with the south edge" }
    if {$master in $west_macros && [$box xMax] > $west_end} { lappend problems "east of the west region" }
    if {![dict exists $planned_macros $master]} { lappend problems "not a planned SRAM" }
    verdict [expr {![llength $problems]}] macro "$name [$inst getOrient] at [box_text $box][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}
dict for {master count} $planned_macros {
    set placed_count [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    verdict [expr {$placed_count == $count}] macro_count "$master: $placed_count of $count"
}

# SRAM clock gates: every SRAM clock pin runs through the gate of its own wrapper
source scripts/sram_gates.tcl
lassign [sram_gate_problems $block] gated_pins gate_problems
verdict [expr {$gated_pins == 24 && ![llength $gate_problems]}] sram_gates \
    "$gated_pins SRAM clock pins (24 planned)[expr {[llength $gate_problems] ? ", [llength $gate_problems] not through their own gate: [join [lrange $gate_problems 0 5] {; }]" : " each through its own wrapper's gate"}]"

# Halos: the outline's halo beside the pin edges and beyond the short edges stays free of cells, taps included.
lassign [dict get $::outline halo] halo_x_um halo_y_um
set halo_x [expr {round($halo_x_um * $dbu)}]
set halo_y [expr {round($halo_y_um * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set one [[lindex $macros $first] getBBox]
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            verdict 0 macro_overlap "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    foreach keepout $keepouts {
        lassign $keepout macro x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
            lappend intruders "[$inst getName] in the halo of $macro"
        }
    }
}
verdict [expr {![llength $intruders]}] halos \
    "[llength $intruders] cells within $halo_x_um um of an SRAM's pin edge or $halo_y_um um of its short edge[expr {[llength $intruders] ? ": [join [lrange $intruders 0 9] {; }]" : ""}]"

# Pins by edge, from the port names; the supply pins reach the north and south edges and are not judged
proc planned_edge {name} {
    if {[regexp {^(sym_|desc_|mdm_)} $name]} { return north }
    if {[regexp {^(apb_|net_time|scan_|test_mode$)} $name]} { return west }
    if {[regexp {^(dac_|lb_|core_clk$|core_rst_n$)} $name]} { return east }
    return none
}

set edge_counts {}
set misplaced {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set edges {}
    foreach pin [$port getBPins] {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} continue
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
        }
    }
    set edges [lsort -unique $edges]
    set planned [planned_edge $name]
    if {$planned eq "none"} {
        lappend misplaced "$name belongs to no edge"
    } elseif {$edges ne $planned} {
        lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : {no edge}}], planned $planned"
    }
    foreach edge $edges { dict incr edge_counts $edge }
}
verdict [expr {![llength $misplaced]}] pins "by edge $edge_counts[expr {[llength $misplaced] ? "; [llength $misplaced] misplaced: [join [lrange $misplaced 0 9] {; }]" : ""}]"
verdict [expr {![dict exists $edge_counts south]}] south_edge \
    "[expr {[dict exists $edge_counts south] ? [dict get $edge_counts south] : 0}] signal pins on the south edge"

# Layers
# The technology, the tracks and the supply shapes stop at M7, and no flow setting names a layer above it.
set tech [[ord::get_db] getTech]
set top_level 0
set top_name ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_name [$layer getName]
    }
}
verdict [expr {$top_name eq "M7" && $top_level == 7}] technology "top routing layer $top_name"

set high_tracks {}
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    if {[$layer getRoutingLevel] > 7} { lappend high_tracks [$layer getName] }
}
verdict [expr {[llength [$block getTrackGrids]] > 0 && ![llength $high_tracks]}] tracks \
    "[llength [$block getTrackGrids]] track grids[expr {[llength $high_tracks] ? ", above M7: $high_tracks" : ", none above M7"}]"

set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            dict set supply_layers [$layer getName] [$layer getRoutingLevel]
        }
    }
}
set high_supply {}
foreach {name level} $supply_layers { if {$level > 7} { lappend high_supply $name } }
verdict [expr {[dict size $supply_layers] > 0 && ![llength $high_supply]}] grid \
    "supply shapes on [lsort [dict keys $supply_layers]]"

set settings [lsort [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain flow/*.mk]]]
set high_settings {}
set routing_settings {}
foreach path $settings {
    set channel [open $path r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set code [regsub {#.*$} $line {}]
        foreach token [regexp -all -inline {\mM[0-9]+\M} $code] {
            if {[string range $token 1 end] > 7} { lappend high_settings "$path:$number $token" }
        }
        if {[regexp {set_routing_layers|MAX_ROUTING_LAYER|max_routing_layer} $code]} { lappend routing_settings "$path:$number" }
    }
    close $channel
}
verdict [expr {[llength $settings] > 0 && ![llength $high_settings]}] settings \
    "[llength $settings] flow files, [llength $high_settings] layers above M7[expr {[llength $high_settings] ? ": [join $high_settings {; }]" : ""}]"
if {[llength $routing_settings]} {
    note routing_layers "set at [join $routing_settings {, }]"
} else {
    note routing_layers "no routing-layer setting in the flow yet; the router's top is the technology's, $top_name"
}

# Scan chains
# Chain 15 holds every apb_clk scan flop, chain 14 every mdm_clk one, and chains 0 to 13 share the core_clk
# flops within one flop of each other. Every flop but the synchronizer stages is a scan flop on exactly one
# chain, and every SE pin follows scan_en without inversion.
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    return ""
}

# Port and inversion at the root of a net, through buffers, inverters and clock gates
set roots {}
proc root_of {net} {
    global roots
    if {[dict exists $roots $net]} { return [dict get $roots $net] }
    set ports [$net getBTerms]
    if {[llength $ports]} {
        set root [list [[lindex $ports 0] getName] 0]
    } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set root [list "undriven [$net getName]" 0]
        } else {
            set inst [$driver getInst]
            set kind [repeater $inst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set root [root_of [[$inst findITerm CLK] getNet]]
            } elseif {$kind ne "" && [[$inst findITerm A] getNet] ne "NULL"} {
                lassign [root_of [[$inst findITerm A] getNet]] port inverted
                set root [list $port [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
            } else {
                set root [list "[$inst getName] ([[$inst getMaster] getName])" 0]
            }
        }
    }
    dict set roots $net $root
    return $root
}

# Loads of a net, through buffers and inverters
proc loads_of {net} {
    set pins {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set next {}
        foreach current $queue {
            foreach port [$current getBTerms] { lappend ports [$port getName] }
            foreach pin [$current getITerms] {
                if {[$pin isOutputSignal]} continue
                set inst [$pin getInst]
                if {[repeater $inst] ne ""} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                } else {
                    lappend pins $pin
                }
            }
        }
        set queue $next
    }
    return [list $pins $ports]
}

set sync_stage {\.sync_q[12](\\?\[[0-9]+\\?\])?\$}
set scan_flops {}
set plain {}
set bad_enables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        dict set scan_flops $inst 0
    } elseif {[regexp {^DFF} $master]} {
        if {![string match DFFASRHQN* $master] && ![regexp $sync_stage [$inst getName]]} { lappend plain [$inst getName] }
        continue
    } elseif {![string match ICG* $master]} {
        continue
    }
    set enable [[$inst findITerm SE] getNet]
    set root [expr {$enable eq "NULL" ? {unconnected 0} : [root_of $enable]}]
    if {$root ne {scan_en 0}} { lappend bad_enables "[$inst getName] SE from $root" }
}
verdict [expr {[dict size $scan_flops] > 0 && ![llength $plain]}] scan_swap \
    "[dict size $scan_flops] scan flops, [llength $plain] plain flops outside the synchronizers[expr {[llength $plain] ? ": [join [lrange $plain 0 9] {, }]" : ""}]"
verdict [expr {![llength $bad_enables]}] scan_enable \
    "[llength $bad_enables] SE pins not on scan_en[expr {[llength $bad_enables] ? ": [join [lrange $bad_enables 0 9] {; }]" : ""}]"

set core_lengths {}
for {set index 0} {$index < 16} {incr index} {
    set clock [expr {$index == 15 ? "apb_clk" : $index == 14 ? "mdm_clk" : "core_clk"}]
    set head [$block findBTerm "scan_in\[$index\]"]
    if {$head eq "NULL" || [$head getNet] eq "NULL"} {
        verdict 0 chain_$index "no scan_in\[$index\]"
        continue
    }
    set net [$head getNet]
    set length 0
    set problem ""
    set last ""
    while {1} {
        lassign [loads_of $net] pins ports
        set inputs [lmap pin $pins { expr {[[$pin getMTerm] getName] eq "SI" && [dict exists $scan_flops [$pin getInst]] ? $pin : [continue]} }]
        set outputs [lsearch -all -inline -glob $ports scan_out*]
        if {[llength $inputs] == 0 && $outputs eq [list "scan_out\[$index\]"]} break
        if {[llength $inputs] != 1 || [llength $outputs]} {
            set problem "after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]: [llength $inputs] scan inputs and ports {$outputs}"
            break
        }
        set flop [[lindex $inputs 0] getInst]
        if {[dict get $scan_flops $flop] != 0} {
            set problem "[$flop getName] is on chain [expr {[dict get $scan_flops $flop] - 1}] already"
            break
        }
        dict set scan_flops $flop [expr {$index + 1}]
        incr length
        set flop_clock [root_of [[$flop findITerm CLK] getNet]]
        if {$flop_clock ne [list $clock 0] && $problem eq ""} { set problem "[$flop getName] is clocked from $flop_clock" }
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set problem "[$flop getName] has no QN net"
            break
        }
    }
    if {$last ne "" && [regexp {\.sync_q1} [$last getName]]} { set problem "ends on the synchronizer stage [$last getName]" }
    if {$length == 0 && $problem eq ""} { set problem "holds no flop" }
    verdict [expr {$problem eq ""}] chain_$index "$clock, $length flops[expr {$problem eq "" ? "" : ", $problem"}]"
    if {$clock eq "core_clk"} { lappend core_lengths $length }
}

# Every scan flop on a chain, and each clock's flops all on its own chains
set off_chain [dict keys [dict filter $scan_flops value 0]]
verdict [expr {![llength $off_chain]}] chain_cover \
    "[llength $off_chain] scan flops on no chain[expr {[llength $off_chain] ? ": [join [lmap flop [lrange $off_chain 0 9] {$flop getName}] {, }]" : ""}]"
set shortest [expr {[llength $core_lengths] ? [tcl::mathfunc::min {*}$core_lengths] : 0}]
set longest [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] : 0}]
verdict [expr {[llength $core_lengths] == 14 && $longest - $shortest <= 1}] chain_balance \
    "core_clk chains hold $shortest to $longest flops"

finish
