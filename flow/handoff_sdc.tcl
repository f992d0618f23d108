# Hand-off: constraints of one speed grade (HANDOFF_GRADE, core_clk at CORE_CLK_PERIOD) and mode (HANDOFF_MODE)
# as the routed block reads them, every value written out

source flow/common.tcl
read_db $::env(FLOW_DIR)/final.odb
set out $::env(HANDOFF_DIR)
set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set period $::env(CORE_CLK_PERIOD)

# Each port budget's reference register is the one nearest its clock's mean arrival at every corner loaded, so
# the session loads all three corners and the wires before the constraints.
set ::clock_tree_built 1
read_spef $out/txf.spef
read_sdc constraints/txf_$mode.sdc
set_propagated_clock [all_clocks]
set written $::env(FLOW_DIR)/handoff_${grade}_$mode.sdc
write_sdc -no_timestamp $written

# Stand-alone copy
# The writer names the slow library in set_driving_cell, which a reader at another corner lacks, and repeats
# each SRAM derate once for every corner loaded. The copy drops the library and the repeats, and its own
# header replaces the writer's, which lists the session's library files.
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel
set kept [list "# txf, $grade MHz grade (functional core_clk period $period ps), mode $mode: constraints of the routed\
    block with every value written out"]
set seen {}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[regexp {^set_driving_cell\M} $line]} {
        if {![regsub { -library \S+} $line {} line]} { error "set_driving_cell without a library: $line" }
    }
    if {[regexp {^set_timing_derate\M} $line]} {
        if {[dict exists $seen $line]} continue
        dict set seen $line 1
    }
    lappend kept $line
}
set channel [open $out/txf_${grade}_$mode.sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
