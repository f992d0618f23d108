# Floorplan: outline from the synthesized area, SRAMs by region, pins by edge

source flow/common.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design txf
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and SRAM area
# Flops are counted at the size of their scan twin (DFFHQNx1 as SDFHx1), because the scan swap follows this
# stage and the outline must already hold it.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict lappend macros [$master getName] $inst
        continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size vt]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# Rows, sites and margin come from the outline's file, which also gives the SRAM places, halos and pin plan.
if {![info exists ::env(OUTLINE_FILE)]} { error "OUTLINE_FILE is not set" }
source $::env(OUTLINE_FILE)
set row_height 0.27
set site_width 0.054
set rows [dict get $::outline rows]
set sites [dict get $::outline sites]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set margin [dict get $::outline margin]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $summary "outline [dict get $::outline name]"
puts $summary [format "cell_area_with_scan_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f x %.3f (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $summary [format "die_um %.3f x %.3f" $die_width $die_height]
puts $summary [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $summary [format "aspect %.3f" [expr {$core_width / $core_height}]]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary

proc macros_of {macros master count} {
    if {![dict exists $macros $master]} { error "no $master in the netlist" }
    set named [lsort -dictionary -index 0 [lmap inst [dict get $macros $master] { list [$inst getName] $inst }]]
    set found [lmap pair $named { lindex $pair 1 }]
    if {[llength $found] != $count} { error "expected $count of $master, found [llength $found]" }
    return $found
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# SRAMs, each kind in the dictionary order of its instance names, at the outline's places
set placed_masters 0
dict for {master places} [dict get $::outline macros] {
    foreach inst [macros_of $macros $master [llength $places]] place $places {
        lassign $place x y orientation
        if {$orientation ni {R0 MY}} { error "$master at $x $y: orientation $orientation, not upright" }
        place_at $inst $x $y $orientation
    }
    incr placed_masters
}
if {$placed_masters != [dict size $macros]} { error "the outline places [dict keys [dict get $::outline macros]], the netlist has [dict keys $macros]" }

# Rows give way around the SRAMs before the grid follows them, by the outline's halo: beside the long edges, which
# carry the pins, and beyond the short edges.
lassign [dict get $::outline halo] halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
# Each signal pin is placed from the outline's pin plan, by edge from the port names (modem links north over the
# west region, APB, time and scan west, DAC and loopback east). The strip keeps release 1.1's places, layers and
# shapes, which the chip was laid out around; release 1.1 had placed them with place_pins, which moves them with
# every netlist. A port missing from the plan, or a planned pin without a port, stops here.
set plan_path [dict get $::outline pin_table]
set plan [open $plan_path r]
set planned {}
while {[gets $plan line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign [split $line \t] name direction use layer edge rectangles
    if {$use in {POWER GROUND}} continue
    if {[llength $rectangles] != 1} { error "pin $name has [llength $rectangles] shapes in $plan_path" }
    dict set planned $name [list $layer {*}[split $rectangles ,]]
}
close $plan

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![dict exists $planned $name]} { error "port $name is not in $plan_path" }
    lassign [dict get $planned $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    dict unset planned $name
}
if {[dict size $planned]} { error "planned pins without a port: [dict keys $planned]" }

report_stage 1_floorplan
save_stage 1_floorplan
