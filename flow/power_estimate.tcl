# Power of a placed, clock-tree or routed stage on the workload's activity, in sign-off's groups

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Typical corner
# Sign-off judges power at the typical corner, where the SRAMs' single view also belongs.
define_corners typical
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner typical [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner typical $platform/lib/NLDM/$macro.lib
}

# Stage
# OpenROAD reads the DEF, since the router's database is of a later revision.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(FLOW_SDC)
# Placed cells have no clock tree yet, so the clock group holds the clock gates alone. The clocks stay ideal,
# with the 26 ps that release 1.1's routed tree gives its registers' clock pins at the typical corner on average.
# The tool caps a pin's rate at one transition per slew, and a clock gate that drives its registers unbuffered
# has a slew of several ns, which held the gated registers to about a sixth of their rate, so the clock pins take
# the same 26 ps.
if {$::env(POWER_STAGE) eq "place"} {
    set_clock_transition 26 [all_clocks]
    set gates [get_cells -filter "is_clock_gate == 1" *]
    set_assigned_transition 26 [concat [all_registers -clock_pins] [get_pins -of_objects $gates]]
} else {
    set_propagated_clock [all_clocks]
}

# Parasitics: the extracted ones of a routed stage, else estimated from placement
source $platform/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics [file tail $::env(POWER_SPEF)]
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Activity of every signal pin
# The table gives transitions a second and the share of time high. The clock nets keep the clocks' own
# activity, and the tool carries each gated clock's rate from the gate to its registers.
set per_unit [sta::time_ui_sta 1.0]
set channel [open $::env(POWER_ACTIVITY) r]
set header {}
set counts {}
while {[gets $channel line] >= 0} {
    if {[regexp {^# (\S+) (.*)$} $line -> key value]} {
        dict set header $key $value
        continue
    }
    lassign [split $line \t] pin rate duty kind
    if {$pin eq "pin"} continue
    if {![string is double -strict $rate] || ![string is double -strict $duty] || $kind eq ""} {
        error "unread line in $::env(POWER_ACTIVITY): $line"
    }
    if {$kind eq "port"} {
        set_power_activity -input_ports [get_ports $pin] -density [expr {$rate * $per_unit}] -duty $duty
    } else {
        set_power_activity -pins [get_pins $pin] -density [expr {$rate * $per_unit}] -duty $duty
    }
    dict incr counts $kind
}
close $channel
foreach kind {register gated_clock logic} {
    if {![dict exists $counts $kind]} { error "no $kind pin in $::env(POWER_ACTIVITY)" }
}

# Power by group
with_output_to_variable power_text { report_power -digits 6 }
set groups {}
foreach group {Sequential Combinational Clock Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $power_text -> leakage total]} {
        error "no $group line in the power report"
    }
    dict set groups $group [list [expr {$total * 1000}] [expr {$leakage * 1000}]]
}

# Each SRAM draws its stated power on top of its Liberty power, as sign-off counts it.
set stated_mw 0.0
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set master [get_property $cell ref_name]
    if {![dict exists $::env(POWER_STATED_MW) $master]} { error "no stated power for $master" }
    set stated_mw [expr {$stated_mw + [dict get $::env(POWER_STATED_MW) $master]}]
}
if {$stated_mw == 0.0} { error "no SRAM found" }

set figures {leakage 0.0}
foreach {group key} {Clock clock Sequential sequential Combinational combinational Macro macro} {
    set mw [lindex [dict get $groups $group] 0]
    dict set figures $key [expr {$group eq "Macro" ? $mw + $stated_mw : $mw}]
    dict set figures leakage [expr {[dict get $figures leakage] + [lindex [dict get $groups $group] 1]}]
}
dict set figures total [tcl::mathop::+ {*}[lmap key {clock sequential combinational macro} { dict get $figures $key }]]

# Sign-off's figures of the same layout beside the estimate
set reference {}
if {$::env(POWER_REFERENCE) ne ""} {
    package require json
    set channel [open $::env(POWER_REFERENCE) r]
    set signoff [dict get [json::json2dict [read $channel]] figures]
    close $channel
    foreach key {clock sequential combinational macro leakage} {
        dict set reference $key [dict get $signoff ${key}_power_mw]
    }
    dict set reference total [dict get $signoff power_mw]
}

set text [format "stage %s, %s, parasitics %s\n" $::env(POWER_STAGE) [file tail $::env(POWER_DEF)] $parasitics]
append text "annotated pins: [join [lmap {kind count} $counts { format "%d %s" $count $kind }] {, }]\n"
if {[dict exists $header unmatched]} {
    append text "registers without an RTL bit, held at their data input: [dict get $header unmatched]\n"
}
append text [format "\n%-14s %8s" group estimate]
if {[llength $reference]} { append text [format " %9s %10s" sign-off difference] }
append text "\n"
foreach key {clock sequential combinational macro leakage total} {
    set mw [dict get $figures $key]
    append text [format "%-14s %8.2f" $key $mw]
    if {[llength $reference]} {
        set other [dict get $reference $key]
        append text [format " %9.2f %+10.2f (%+.1f%%)" $other [expr {$mw - $other}] [expr {100 * ($mw - $other) / $other}]]
    }
    append text "\n"
}
append text [format "\nmacro includes the SRAMs' stated %.1f mW; leakage is part of each group\n" $stated_mw]
append text [format "the specification's goal is %s mW: the estimate is %.1f mW %s it\n" $::env(POWER_GOAL_MW) \
    [expr {abs([dict get $figures total] - $::env(POWER_GOAL_MW))}] \
    [expr {[dict get $figures total] > $::env(POWER_GOAL_MW) ? "over" : "under"}]]

set report [open $::env(POWER_REPORT) w]
puts -nonewline $report $text
close $report
puts $text
