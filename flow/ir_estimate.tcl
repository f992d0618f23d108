# Static drop of one supply net of the routed block, fed and loaded as sign-off does it. IR_STAGE names an
# earlier stage's DEF (5_detail_place) to judge the grid on a placement, with wires estimated from it.

set platform $::env(PLATFORM_DIR)
set net $::env(IR_NET)
set limit_mv $::env(IR_LIMIT_MV)
set reports $::env(FLOW_DIR)/reports
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "final"}]
if {$stage ne "final"} { set reports $::env(FLOW_DIR)/reports/ir_$stage }
file mkdir $reports

# Typical corner
# The drop is judged at the typical corner, where the SRAMs' single view also belongs.
define_corners typical
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner typical [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner typical $platform/lib/NLDM/$macro.lib
}

# Routed block
# OpenROAD reads the DEF, since the router's database is of a later revision.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(FLOW_DIR)/$stage.def
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $::env(FLOW_DIR)/8_eco.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Resistances
# These are the kit's sheet resistances in ohm a square and ohm a cut, the ones sign-off uses. The solver takes a
# layer's value per micron of minimum-width wire, in kilohm, and multiplies it back by that width.
dict for {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401} {
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0 / $width}]
}
dict for {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# Load
# Sign-off loads the grid with the workload's power. On release 1.1's block an activity of 0.02 on every net gave
# the cells about sign-off's 39 mW (the default of 0.1 gave 262 mW). Since the clock gates of release 1.2 the
# workload leaves most registers idle, and at 625 ps the same activity loads the grid with about 163 mW against
# sign-off's 81, so the estimate reads about twice sign-off's drop: compare outlines or grids read the same way
# (the strip's routed block read 13.8 mV at its clock-tree stage where sign-off read 6.24 mV).
set_power_activity -global -activity 0.02
with_output_to_variable power_text { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> cell_watts]} {
    error "no total in the power report"
}

# Each SRAM draws its stated power on top of its Liberty power. The solver adds a set power to the one that it
# finds in Liberty, though its own report then counts only the set figure.
set stated_mw {fakeram_256x128 4.0 fakeram_256x64 2.0 fakeregfile_128x64 1.5}
set added 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $stated_mw $master]} continue
    set watts [expr {[dict get $stated_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set added [expr {$added + $watts}]
}
if {$added == 0.0} { error "no SRAM found" }

# Feed points
# The chip feeds every M7 strap at its north and south ends: a square as wide as the strap, 0.5 um inside the die,
# as sign-off's sources are.
set supplies {VDD 0.7 VSS 0.0}
dict for {supply level} $supplies { set_pdnsim_net_voltage -net $supply -voltage $level }
set volts [dict get $supplies $net]
set sources $reports/ir_$net.vsrc
set channel [open $sources w]
set feeds 0
foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set size [expr {double([$box getDX]) / $dbu}]
        puts $channel [format "%.4f, %.4f, %.4f, %.2f" $x [expr {[$box yMin] / double($dbu) + 0.5}] $size $volts]
        puts $channel [format "%.4f, %.4f, %.4f, %.2f" $x [expr {[$box yMax] / double($dbu) - 0.5}] $size $volts]
        incr feeds 2
    }
}
close $channel
if {!$feeds} { error "no M7 strap on $net" }

set voltages $reports/ir_$net.voltage.csv
file delete $voltages
analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

# Worst drop and its map by 20 x 15 um bins
set channel [open $voltages r]
gets $channel
set worst -1.0
set bins {}
while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    if {![string is double -strict $voltage]} { error "unread line in $voltages: $line" }
    set drop [expr {1000.0 * abs($volts - $voltage)}]
    if {$drop > $worst} { set worst $drop; set where [list $inst $x $y] }
    set bin [list [expr {int($x / 20)}] [expr {int($y / 15)}]]
    if {![dict exists $bins $bin] || [dict get $bins $bin] < $drop} { dict set bins $bin $drop }
}
close $channel
if {$worst < 0} { error "no voltage in $voltages" }

set rows [tcl::mathfunc::max {*}[lmap bin [dict keys $bins] { lindex $bin 1 }]]
set columns [tcl::mathfunc::max {*}[lmap bin [dict keys $bins] { lindex $bin 0 }]]
set text [format "net %s, %d feed points, %.1f mW (cells and SRAM Liberty %.1f, SRAMs' stated %.1f)\n" $net $feeds \
    [expr {1000 * ($cell_watts + $added)}] [expr {1000 * $cell_watts}] [expr {1000 * $added}]]
append text [format "worst drop %.1f mV (%.2f%% of 0.7 V) at %s (%s, %s), limit %s mV\n" $worst [expr {$worst / 7.0}] \
    {*}$where $limit_mv]
append text "\nworst drop in mV by 20 um (x) by 15 um (y) bins\n"
for {set row $rows} {$row >= 0} {incr row -1} {
    append text [format "y %3d" [expr {$row * 15}]]
    for {set column 0} {$column <= $columns} {incr column} {
        set bin [list $column $row]
        if {[dict exists $bins $bin]} { append text [format " %4.0f" [dict get $bins $bin]] } else { append text "    ." }
    }
    append text \n
}
set report [open $reports/ir_$net.txt w]
puts -nonewline $report $text
close $report
puts $text

if {$worst > $limit_mv} { error [format "%s drops %.1f mV, over the %s mV allowed" $net $worst $limit_mv] }
