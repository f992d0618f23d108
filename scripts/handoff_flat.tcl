# Read-back of the hand-off views: flat timing of the routed netlist and SPEF, one corner a session

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

# Cells of the corner and the SRAMs' typical views
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
# The block is linked as the top, not inside the wrapper. Read with -path into the wrapper, the SPEF's port nodes
# find no pin, so every net at a port (352 of them) lost its wire, and the outputs read up to 9 ps early.
read_verilog $views/txf.v
link_design txf
read_spef $views/txf.spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    error "the SPEF leaves wires out: [string trim $annotation]"
}

# The top's clocks and ports, and the derates that the block's Liberty views were written with
source $work/top.sdc
source $work/derates.sdc

# Rising-edge arrival at a pin, midway between early and late
proc arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Registers on port paths: the capturing register of every input, the launching register of every output, found
# with the budgets counted from the clock edge; the means below then move the budgets, not the registers.
source $work/ports.tcl
foreach clock [all_clocks] { set mean_arrival([get_name $clock]) 0.0 }
source $work/budgets.tcl
set inputs [get_ports $input_names]
set outputs [get_ports $output_names]
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne ""} { dict set port_registers [get_full_name $pin] $pin }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_register_clock]} { dict set port_registers [get_full_name $pin] $pin }
}

# Insertion of each clock: the mean over its registers, as the port budgets count it, and the port registers
# against that mean. SRAMs and clock gates are no registers of the tree.
set report [open $work/flat_$corner.tsv w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set times {}
    set ports {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set time [arrival $clock $pin]
        lappend times $time
        if {[dict exists $port_registers [get_full_name $pin]]} { lappend ports $time }
    }
    if {![llength $times] || ![llength $ports]} { error "$clock: [llength $times] registers, [llength $ports] on port paths" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set mean_arrival($clock) $mean
    puts $report [format "clock\t%s\t%d\t%.3f\t%.3f\t%.3f\t%d\t%.3f\t%.3f" $clock [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $ports] \
        [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
}

# The Liberty session times its budgets from the same means
set channel [open $work/means_$corner.tcl w]
foreach clock [lsort [array names mean_arrival]] {
    puts $channel [format "set mean_arrival(%s) %.3f" $clock $mean_arrival($clock)]
}
close $channel

# Port budgets from the mean arrival, then the worst slack from each input and to each output
source $work/budgets.tcl
foreach port [concat $inputs $outputs] {
    set slacks [lmap side {slack_max slack_min} {
        set slack [get_property $port $side]
        expr {$slack eq "INF" ? "none" : [format %.3f $slack]}
    }]
    puts $report [join [list port [get_name $port] {*}$slacks] \t]
}
close $report
puts "flat timing at $corner written to $work/flat_$corner.tsv"
