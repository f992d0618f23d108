# Hand-off: Liberty view of the routed block at the one corner in CORNERS

source flow/common.tcl
read_db $::env(FLOW_DIR)/final.odb
set out $::env(HANDOFF_DIR)
if {[llength $corners] != 1} { error "a timing view needs exactly one corner, not $corners" }
set corner [lindex $corners 0]

# Constraints without the ports' driving cell
# write_timing_model counts the clock port's driving cell into every arc, so the views are timed from a copy of
# the functional constraints that leaves set_driving_cell out.
set copies $::env(FLOW_DIR)/handoff_sdc
file mkdir $copies
foreach name {txf_func.sdc txf_common.sdc} {
    set channel [open constraints/$name r]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lmap line $lines { expr {[regexp {^\s*set_driving_cell\M} $line] ? [continue] : $line} }]
    if {[llength $kept] == [llength $lines] && $name eq "txf_common.sdc"} { error "no set_driving_cell in $name" }
    set channel [open $copies/$name w]
    puts -nonewline $channel [string map [list constraints/txf_common.sdc $copies/txf_common.sdc] [join $kept \n]]
    close $channel
}

# Wires first, so that each port budget's reference register is chosen on the extracted clock trees
set ::clock_tree_built 1
read_spef $out/txf.spef
read_sdc $copies/txf_func.sdc
set_propagated_clock [all_clocks]
read_spef $out/txf.spef

# View writer settings of the team's router, kept with the tools
source $::env(VIEW_TOOL_TCL)
write_timing_model -library_name txf_$corner $out/txf_$corner.lib
