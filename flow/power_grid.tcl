# Power grid: M1/M2 rails, M5 and M6 straps, M7 straps as the block's supply pins, SRAMs strapped on M5

source flow/common.tcl
read_db $::env(FLOW_DIR)/1_floorplan.odb
read_constraints

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The chip feeds the M7 straps only at the north and south edges, so they run out to the die boundary there and
# carry the current north-south, and M7 carries no signal. The M5, M6 and M7 straps' widths, spacings, pitches
# and offsets are the outline's (flow/outline_*.tcl gives the reasons for each).
source $::env(OUTLINE_FILE)
proc strap {layer args} {
    lassign [dict get $::outline straps $layer] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
}
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
strap M5
strap M6
strap M7 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut array between M6 and M7 puts cuts closer than the kit's via spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grids
# Each SRAM has its supply on horizontal M4 bars. M5 pairs 0.408 um wide (the widest that the deck's M5 rules
# allow) every 1.008 um tie every bar to every M6 strap and carry current north-south under the M7. A fixed number
# of pairs keeps them symmetric in either orientation, 0.70 um (register file) and 0.85 um (RAM) inside the long
# edges and clear of the pins.
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -grid_over_boundary -voltage_domains CORE \
    -halo {0.5 0 0.5 0}
add_pdn_stripe -grid regfile -layer M5 -width 0.408 -spacing 0.096 -pitch 1.008 -offset 0.904 -number_of_straps 7
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

define_pdn_grid -name ram -macro -cells {fakeram_256x128 fakeram_256x64} -grid_over_boundary -voltage_domains CORE \
    -halo {0.5 0 0.5 0}
add_pdn_stripe -grid ram -layer M5 -width 0.408 -spacing 0.096 -pitch 1.008 -offset 1.052 -number_of_straps 15
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# Nothing may be drawn above M7
set block [ord::get_db_block]
set swires [concat {*}[lmap net [$block getNets] { expr {[$net isSpecial] ? [$net getSWires] : [continue]} }]]
foreach swire $swires {
    foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { error "supply shape on [$layer getName], above M7" }
    }
}

# SRAM straps stay clear of the pin edges
# The grid tool has been seen to add a strap at the far edge of a mirrored SRAM when it fills a pattern there.
set dbu [$block getDbUnitsPerMicron]
set wide_m5 {}
foreach swire $swires {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] <= round(0.12 * $dbu)} continue
        lappend wide_m5 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clearance [expr {round(0.6 * $dbu)}]
set sram_straps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    foreach strap $wide_m5 {
        lassign $strap x0 y0 x1 y1
        if {$x1 <= [$outline xMin] || $x0 >= [$outline xMax] || $y1 <= [$outline yMin] || $y0 >= [$outline yMax]} continue
        if {$x0 - [$outline xMin] < $clearance || [$outline xMax] - $x1 < $clearance} {
            error "M5 strap at x [expr {$x0 / double($dbu)}] lies within 0.6 um of an edge of [$inst getName]"
        }
        incr sram_straps
    }
}
if {!$sram_straps} { error "no SRAM strap found" }
puts "SRAM straps: $sram_straps, all at least 0.6 um inside their SRAM's edges"

check_power_grid -net VDD
check_power_grid -net VSS

report_stage 2_power_grid
save_stage 2_power_grid
