# Parasitics of a routed DEF, extracted by OpenROAD as sign-off extracts them

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistance
# The technology LEF gives the cuts none. The platform's RC settings give each via layer its resistance in
# kilohms, and the extractor takes it in ohms from the layer.
set channel [open $platform/setRC.tcl r]
set settings [read $channel]
close $channel
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} continue
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
if {$cuts != 6} { error "found the resistance of $cuts of the six via layers V1 to V6 in setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
