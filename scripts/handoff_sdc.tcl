# Read-back of the hand-off views: one speed grade's SDC of one mode on the netlist alone, with no file of the project

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/txf.v
link_design txf

# Everything that the SDC prints stands between the two markers, and the read-back allows nothing there.
puts "sdc read begins"
read_sdc $views/txf_${grade}_$mode.sdc
puts "sdc read ends"

puts [format "sdc %s %s: %d clocks, %d propagated" $grade $mode [llength [all_clocks]] \
    [llength [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? $clock : [continue]} }]]]
