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
# The core is a 5:1 strip at 62% utilization, and at least 312 rows tall so that the 84 um coefficient
# SRAMs stand upright inside it. The outline was derived from the synthesized area with scan (12,863 um2
# of cells and 10,674 um2 of SRAMs) and frozen at RTL freeze: 323 rows of 8,075 sites, a core of
# 436.050 x 87.210 um in a die of 440.370 x 91.530 um.
set row_height 0.27
set site_width 0.054
set rows 323
set sites 8075
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# The margin is a whole number of rows, sites and M4 tracks, so an SRAM placed flush with the core's south
# edge has its pins on track.
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set summary [open $::env(FLOW_DIR)/reports/floorplan.txt w]
puts $summary [format "cell_area_with_scan_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f x %.3f (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $summary [format "die_um %.3f x %.3f" $die_width $die_height]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary

# Regions, west to east, as shares of the core width
set west_end [expr {$margin + 0.15 * $core_width}]
set lanes_start $west_end
set lanes_end [expr {$margin + 0.65 * $core_width}]
set east_start [expr {$margin + 0.80 * $core_width}]
set south $margin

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

# SRAM pins all lie on the west edge in R0; MY turns them east. Pairs stand back to back, pins outward, with a
# channel between pairs for the pins of both.
set pin_channel 8.64

# Burst buffer: two rows of four in the west region, the modem pins above them
# The pins of fakeregfile_128x64 are 24 nm squares beside the ends of its M4 supply bars. Where a pin's middle
# came within 5 nm of an M3 track, the router could not reach it without breaking spacing to the bars (about
# 600 violations at each such pin edge), so the block start and the channel between pairs are chosen to put
# every pin edge at least 14 nm off the M3 and M5 tracks. The westmost pins also get a channel about as wide as
# a pair's share of the channel between pairs.
set regfile_width 8.36
set regfile_height 33.6
set row_gap 2.16
set pair_start [expr {$margin + 6.463}]
set regfile_channel 8.624
set index 0
foreach inst [macros_of $macros fakeregfile_128x64 8] {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set pair [expr {$column / 2}]
    set x [expr {$pair_start + $pair * (2 * $regfile_width + $regfile_channel) + ($column % 2) * $regfile_width}]
    set y [expr {$south + $row * ($regfile_height + $row_gap)}]
    place_at $inst $x $y [expr {$column % 2 ? "MY" : "R0"}]
    incr index
}

# Coefficient store: one upright SRAM at the west end of each lane group, flush south, pins facing its lanes
set group_width [expr {($lanes_end - $lanes_start) / 4}]
set group 0
foreach inst [macros_of $macros fakeram_256x128 4] {
    place_at $inst [expr {$lanes_start + $group * $group_width + 1.08}] $south MY
    incr group
}

# LMS capture: four in the east region, flush south
set capture_width 16.72
set index 0
foreach inst [macros_of $macros fakeram_256x64 4] {
    set pair [expr {$index / 2}]
    set x [expr {$east_start + 4.32 + $pair * (2 * $capture_width + $pin_channel) + ($index % 2) * $capture_width}]
    place_at $inst $x $south [expr {$index % 2 ? "MY" : "R0"}]
    incr index
}

# Rows give way around the SRAMs before the grid follows them. The halo keeps cells 1.08 um off the long edges,
# which carry the pins. The short edges have none and keep one row free, because a rail that touches an SRAM
# gets no via to the straps that the SRAM cuts short.
cut_rows -halo_width_x 1.08 -halo_width_y 0.27

# Pins
# The pins keep release 1.1's places, layers and shapes, which the chip was laid out around, so each signal pin is
# placed from the pin plan written from release 1.1's abstract. Release 1.1 placed them by edge from the port
# names (modem links north over the west region, APB, time and scan west, DAC and loopback east) with place_pins,
# which moves them with every netlist. A port missing from the plan, or a planned pin without a port, stops here.
set plan_path flow/pins_release_1_1.tsv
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
