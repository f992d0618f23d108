# Final database, DEF and netlist of the routed block

source flow/common.tcl
# The routed stage before it: the hold ECO's, or a metal change's route
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "8_eco"}]
read_db $::env(FLOW_DIR)/$source.odb

# The netlist leaves out the cells that only the layout needs: taps, fillers and decaps have no logic.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $::env(FLOW_DIR)/final.v
save_stage final
