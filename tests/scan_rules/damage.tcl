# One damage of the placed block (DAMAGE), written to DAMAGE_DEF and read by the stitch's scan rules

read_db $::env(FLOW_DIR)/5_detail_place.odb
set block [ord::get_db_block]
set spare [$block findInst spare_c05_r1_flop1]
if {$spare eq "NULL"} { error "no spare flop spare_c05_r1_flop1" }

proc new_flop {master name} {
    global block spare
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $flop setLocation {*}[$spare getLocation]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
    return $flop
}

switch $::env(DAMAGE) {
    none {}
    plain_flop { new_flop DFFHQNx1_ASAP7_75t_L damage_plain_flop }
    off_chain {
        set flop [new_flop SDFHx1_ASAP7_75t_L damage_off_chain]
        [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
    }
    clock {
        [$spare findITerm CLK] disconnect
        [$spare findITerm CLK] connect [[$block findBTerm mdm_clk] getNet]
    }
    scan_enable {
        [$spare findITerm SE] disconnect
        [$spare findITerm SE] connect [[$block findBTerm test_mode] getNet]
    }
    default { error "unknown damage $::env(DAMAGE)" }
}
write_def $::env(DAMAGE_DEF)

if {[catch {source flow/scan_rules.tcl} message]} {
    puts "stitch rules failed: $message"
} else {
    puts "stitch rules passed"
}
