# One damage of the placed or the routed block (DAMAGE, DAMAGE_STAGE), written to DAMAGE_DEF

read_db $::env(FLOW_DIR)/$::env(DAMAGE_STAGE).odb
set block [ord::get_db_block]
set macro [$block findInst {u_lms.u_ram_ref0.u_macro}]
set gate [$block findInst {u_lms.u_ram_ref0.u_clock_gate.u_icg}]
set other [$block findInst {u_lms.u_ram_ref1.u_clock_gate.u_icg}]
foreach inst [list $macro $gate $other] {
    if {$inst eq "NULL"} { error "the LMS reference SRAMs or their gates are missing" }
}
set pin [$macro findITerm clk]

switch $::env(DAMAGE) {
    none {}
    bypass {
        $pin disconnect
        $pin connect [[$gate findITerm CLK] getNet]
    }
    other_gate {
        $pin disconnect
        $pin connect [[$other findITerm GCLK] getNet]
    }
    default { error "unknown damage $::env(DAMAGE)" }
}
write_def $::env(DAMAGE_DEF)
