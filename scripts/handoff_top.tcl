# Read-back of the hand-off views: the wrapper with txf from its LEF and Liberty, one corner a session

set platform $::env(PLATFORM_DIR)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(HANDOFF_CORNER)

# Technology, abstract and timing view; the buffer library gives the ports' driving cell
set code [dict get {slow SS typical TT fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/txf.lef
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${code}_nldm_*.lib*]
read_liberty $views/txf_$corner.lib
read_verilog $work/txf_top.v
link_design txf_top

set block [ord::get_db_block]
set instance [$block findInst u_txf]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne "txf" || ![[$instance getMaster] isBlock]} {
    error "u_txf is no instance of the txf abstract"
}
set cell [get_cells u_txf]
if {[get_property $cell ref_name] ne "txf" || [get_name [get_property $cell liberty_cell]] ne "txf"} {
    error "u_txf does not link to the txf Liberty cell"
}

# The top's clocks are propagated, as after the chip's tree, so the view's own tree delay is not taken off its pins.
# The view's setup and hold arcs hold the block's derates, but its clock-to-output arcs are nominal, so the top's
# cell and net derates apply as the chip's own would.
source $work/top.sdc
source $work/derates_top.sdc
source $work/means_$corner.tcl
source $work/budgets.tcl
source $work/ports.tcl

set report [open $work/top_$corner.tsv w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set pin [get_pins u_txf/$clock]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { error "no rising $clock arrival at the block's pin" }
    puts $report [format "clock\t%s\t%.3f\t%.3f" $clock [expr {($early + $late) / 2}] [get_property $pin slew_max]]
}
foreach port [get_ports [concat $input_names $output_names]] {
    set slacks [lmap side {slack_max slack_min} {
        set slack [get_property $port $side]
        expr {$slack eq "INF" ? "none" : [format %.3f $slack]}
    }]
    puts $report [join [list port [get_name $port] {*}$slacks] \t]
}
close $report
puts "Liberty timing at $corner written to $work/top_$corner.tsv"
