# SLVT share and utilization of a placed or routed block, from its DEF: exits 1 on a miss or a missing input
#
#   TARGET_DEF=build/flow/5_detail_place.def PLATFORM_DIR=build/platform/asap7_m7 OUTLINE_FILE=flow/outline_strip.tcl \
#       openroad -no_init -no_splash -exit scripts/check_targets.tcl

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
    puts "target check: $passes passed, $failures failed"
    exit [expr {$failures || !$passes ? 1 : 0}]
}

# Inputs
foreach name {TARGET_DEF PLATFORM_DIR OUTLINE_FILE} {
    if {![info exists ::env($name)]} {
        verdict 0 inputs "$name is not set"
        finish
    }
}
set def_path $::env(TARGET_DEF)
set platform $::env(PLATFORM_DIR)
if {[catch {source $::env(OUTLINE_FILE)} message] || ![info exists ::outline] || ![dict exists $::outline utilization]} {
    verdict 0 inputs "no starting utilization from the outline $::env(OUTLINE_FILE)"
    finish
}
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
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    verdict 0 inputs "no instances in $def_path"
    finish
}
set dbu [$block getDbUnitsPerMicron]

# Cells by kind: macros, cells that layout added (buffers, tree, repair), physical-only cells aside
set physical {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
set cells 0
set slvt 0
set unknown {}
set netlist_area 0.0
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in $physical || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} $name -> vt]} {
        incr cells
        if {$vt eq "SL"} { incr slvt }
    } else {
        lappend unknown $name
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] ni {TIMING DIST}} { set netlist_area [expr {$netlist_area + $area}] }
}
puts "NOTE design: [file tail $def_path], $cells standard cells, [llength [$block getInsts]] instances"

# SLVT share
# The specification allows SLVT on at most 32% of the cells. A cell of another threshold (RVT, SRAM) would
# escape the count, so one fails the check.
set unknown [lsort -unique $unknown]
verdict [expr {![llength $unknown]}] threshold_kinds \
    "[llength $unknown] cell kinds neither LVT nor SLVT[expr {[llength $unknown] ? ": [join [lrange $unknown 0 9] {, }]" : ""}]"
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= 32.0}] slvt_share [format "%d of %d cells, %.1f%% (at most 32%%)" $slvt $cells $share]

# Utilization
# The starting figure counts the synthesized cells and the SRAMs against the core, as the floorplan derives it,
# and must lie within the outline's bounds: the strip the specification's 62% within one point, the compact at
# least 70%. The figure with layout's buffers is reported.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    verdict 0 utilization "no core area in $def_path"
    finish
}
set starting [expr {100.0 * ($netlist_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
lassign [dict get $::outline utilization] utilization_low utilization_high
verdict [expr {$starting >= $utilization_low && $starting <= $utilization_high}] utilization \
    [format "starting %.2f%% (%s%% to %s%%), %.1f%% with layout's cells; cells %.0f um2, SRAMs %.0f um2, core %.0f um2" \
        $starting $utilization_low $utilization_high $placed $placed_area $macro_area $core_area]

finish
