# Routed block against the landing rules: exits 1 on any miss that signoff/pending doesn't list
#
#   ROUTED_DEF=build/flow/final.def REPORTS=build/flow/reports PLATFORM_DIR=build/platform/asap7_m7 \
#       openroad -no_init -no_splash -exit scripts/check_routed.tcl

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
    puts "routed check: $passes passed, $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

# Pending rows that may cover a miss, by sign-off check name
proc pending {check} {
    set path signoff/pending
    if {![file exists $path]} { return 0 }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "txf:$check*" $key] || $key eq "txf:*"} { return 1 }
    }
    return 0
}

# Inputs
foreach name {ROUTED_DEF REPORTS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        verdict 0 inputs "$name is not set"
        finish
    }
}
set platform $::env(PLATFORM_DIR)
set reports $::env(REPORTS)
set stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "8_eco"}]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    lappend lefs $platform/lef/$macro.lef
}
set inputs [concat $lefs [list $::env(ROUTED_DEF) $reports/${stage}_checks.txt $reports/${stage}_timing.txt]]
foreach path $inputs {
    if {![file readable $path]} {
        verdict 0 inputs "can't read $path"
        finish
    }
}

# Router's figures from the last stage: every line must parse
proc figures {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}
set checks [figures $reports/${stage}_checks.txt]
foreach name {drc_violations antenna_violations} {
    if {![regexp "(?n)^$name (\[0-9\]+)$" $checks -> count]} {
        verdict 0 $name "no count in ${stage}_checks.txt"
        continue
    }
    set check [expr {$name eq "drc_violations" ? "routing" : "antenna"}]
    verdict [expr {$count == 0 || [pending $check]}] $name "$count"
}

set timing [figures $reports/${stage}_timing.txt]
set corners 0
foreach line [split $timing "\n"] {
    if {[llength $line] == 7 && [lindex $line 0] in {slow fast}} {
        lassign $line corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
        if {![string is double $setup_wns] || ![string is integer $setup_failing] \
                || ![string is double $hold_wns] || ![string is integer $hold_failing]} {
            verdict 0 timing "unparsed line: $line"
            continue
        }
        incr corners
        verdict [expr {$setup_failing == 0 || [pending slack]}] setup_$corner "worst $setup_wns ps, $setup_failing failing"
        verdict [expr {$hold_failing == 0 || [pending slack]}] hold_$corner "worst $hold_wns ps, $hold_failing failing"
    }
}
verdict [expr {$corners == 2}] timing "$corners of 2 corners reported"
foreach name {slew_violations capacitance_violations} {
    if {![regexp "(?n)^$name (\[0-9\]+)$" $timing -> count]} {
        verdict 0 $name "no count in ${stage}_timing.txt"
        continue
    }
    verdict [expr {$count == 0 || [pending electrical]}] $name "$count"
}

# The routed database
foreach path $lefs { read_lef $path }
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    verdict 0 inputs "no design in $::env(ROUTED_DEF)"
    finish
}

# Macros placed, fixed and inside the core
set core [$block getCoreArea]
set macros 0
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros [$inst getName]
    }
}
verdict [expr {$macros == 16 && [llength $bad_macros] == 0}] macros "$macros placed, outside or unplaced: $bad_macros"

# SRAM clock gates: every SRAM clock pin runs through the gate of its own wrapper
source scripts/sram_gates.tcl
lassign [sram_gate_problems $block] gated_pins gate_problems
verdict [expr {$gated_pins == 24 && ![llength $gate_problems]}] sram_gates \
    "$gated_pins SRAM clock pins (24 planned)[expr {[llength $gate_problems] ? ", [llength $gate_problems] not through their own gate: [join [lrange $gate_problems 0 5] {; }]" : " each through its own wrapper's gate"}]"

# Every supply pin on its net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $loose] == 0}] supply_pins "[llength $loose] unconnected: [lrange $loose 0 4]"

# Every signal net with two or more pins has wires
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict [expr {$signal_nets > 0 && [llength $unrouted] == 0}] routed_nets \
    "$signal_nets signal nets, unrouted: [llength $unrouted] [lrange $unrouted 0 4]"

finish
