# Near-critical core_clk setup endpoints of a routed block at a speed grade's period, slow corner, func mode

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
if {$::env(CORNERS) ne "slow"} { error "the grade's setup paths are read at the slow corner, not $::env(CORNERS)" }
set period $::env(CORE_CLK_PERIOD)
set window $::env(GRADE_WINDOW)

# Libraries and routed block
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {[string match *.odb $::env(TIMING_DB)]} {
    read_db $::env(TIMING_DB)
} else {
    read_def $::env(TIMING_DB)
}
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
read_sdc constraints/txf_func.sdc
set_propagated_clock [all_clocks]
set uncertainty [expr {ceil($period * 0.03 * 4.0) / 4.0}]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Names and places
proc unit_of {name} {
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
    return top
}

proc master_of {pin} {
    if {![string match */* [get_full_name $pin]]} { return port }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

proc start_kind {master} {
    if {$master eq "port"} { return port }
    if {[string match fake* $master]} { return sram }
    return register
}

proc end_kind {master} {
    if {[string match fake* $master]} { return sram }
    if {[string match ICG* $master]} { return clock_gate }
    return register
}

proc x_of {name} {
    if {![regexp {^(.*)/[^/]+$} $name -> instance]} {
        set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}]
    }
    set box [[$::block findInst [db_name $instance]] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}]
}

# The path end's own methods answer in seconds, its properties in ps.
proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# Points of a path as plain lists: pin name, direction, cell and arrival
proc points_of {path_end} {
    set points {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend points [list [get_full_name $pin] [get_property $pin direction] [master_of $pin] \
            [get_property $point arrival]]
    }
    return $points
}

# Path ends are taken apart before any pin's arrival is asked for, and before worst_slack or report_checks,
# because each of those searches again and frees the path ends found so far. The launch edge is read from the
# path's tag, since the path end gives only the capture edge.
proc take_apart {path_end} {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    if {![regexp {core_clk ([\^v]) clk_src} [[$path_end path] tag] -> edge]} { set edge "" }
    return [dict create endpoint [get_full_name $endpoint] end_master [master_of $endpoint] \
        startpoint [get_full_name $startpoint] start_master [master_of $startpoint] \
        slack [get_property $path_end slack] capture [ps [$path_end target_clk_delay]] \
        setup [ps [$path_end margin]] required [ps [$path_end data_required_time]] \
        edge $edge points [points_of $path_end]]
}

# Clock pin of a register, clock gate or SRAM, by the kit's and the SRAM models' pin names
proc clock_pin {pin} {
    if {![regexp {^(.*)/[^/]+$} $pin -> instance]} { error "$pin is no instance pin" }
    set pins [get_pins -quiet [list $instance/CLK $instance/clk]]
    if {[llength $pins] != 1} { error "no single clock pin on $instance" }
    return [get_full_name $pins]
}

# Arrival at a clock pin on the edge whose arrival the path end gave
proc clock_arrival {pin side expected} {
    foreach transition {rise fall} {
        set arrival [get_property [get_pins $pin] arrival_${side}_$transition]
        if {abs($arrival - $expected) < 0.01} { return $transition }
    }
    error "no $side arrival at $pin is the path's [format %.2f $expected] ps"
}

# Database name of an instance or net: the DEF's escapes before brackets stay in the database's names.
proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Database terminal of a pin or port
proc terminal_of {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} { return [$::block findBTerm $name] }
    set found [$::block findInst [db_name $instance]]
    if {$found eq "NULL"} { error "no instance $instance in the database" }
    return [$found findITerm $pin]
}

# Half perimeter of a net's pins in um, for the length of a point-to-point wire
proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach terminal [concat [$net getITerms] [$net getBTerms]] {
        set box [$terminal getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::microns}]
}

# Drivers of a clock pin's tree, from the pin up to the clock port
proc clock_drivers {pin} {
    if {[dict exists $::drivers $pin]} { return [dict get $::drivers $pin] }
    set found {}
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {[llength $driver] == 1} {
        set name [get_full_name $driver]
        regexp {^(.*)/[^/]+$} $name -> instance
        set input [get_pins -quiet [list $instance/CLK $instance/A]]
        if {[llength $input] != 1} { error "no single clock input on $instance" }
        set found [list $name {*}[clock_drivers [get_full_name $input]]]
    }
    dict set ::drivers $pin $found
    return $found
}
set drivers {}

# Stages of a path: clock-to-output of a register or SRAM start, then cell and wire delay of the data path.
# The points begin at the start's output pin, or at the input port.
proc stages {path launch} {
    set points [dict get $path points]
    set previous [lindex $points 0 3]
    set clock_to_output [expr {[dict get $path start_master] eq "port" ? 0.0 : $previous - $launch}]
    set cells 0.0
    set wires 0.0
    set levels 0
    set buffers 0
    foreach point [lrange $points 1 end] {
        lassign $point name direction master arrival
        if {$direction eq "output"} {
            set cells [expr {$cells + $arrival - $previous}]
            incr levels
            if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
        } else {
            set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
    }
    return [list $clock_to_output $cells $wires $levels $buffers]
}

# Clocks of a setup check. Launch is read late and capture early; each is also read the other way, and the
# mean of the two is taken as its delay without OCV. The common part is up to the last driver that both clock
# pins share, where the pessimism removal credits its late less its early arrival. So the OCV that is left is
# half of each clock pin's late-early spread, less that credit, and the skew is the difference of the means.
proc clocks_of {path} {
    set capture [dict get $path capture]
    set credit [expr {[dict get $path required] - $::period - $capture + $::uncertainty + [dict get $path setup]}]
    if {[dict get $path start_master] eq "port"} {
        set launch [lindex [dict get $path points] 0 3]
        return [list $launch $capture $credit 0.0 - 0.0 0.0 [expr {$launch - $capture - $credit}] 0.0 0.0]
    }
    set launch_pin [clock_pin [dict get $path startpoint]]
    set capture_pin [clock_pin [dict get $path endpoint]]
    set transition [dict get {^ rise v fall} [dict get $path edge]]
    set launch [get_property [get_pins $launch_pin] arrival_max_$transition]
    set launch_early [get_property [get_pins $launch_pin] arrival_min_$transition]
    set transition [clock_arrival $capture_pin min $capture]
    set capture_late [get_property [get_pins $capture_pin] arrival_max_$transition]

    set common_pin $launch_pin
    if {$launch_pin ne $capture_pin} {
        set capture_drivers [clock_drivers $capture_pin]
        set common_pin [lindex [lmap pin [clock_drivers $launch_pin] { expr {$pin in $capture_drivers ? $pin : [continue]} }] 0]
    }
    set common_late [get_property [get_pins $common_pin] arrival_max_$transition]
    set common_early [get_property [get_pins $common_pin] arrival_min_$transition]
    set common [expr {($common_late + $common_early) / 2.0}]
    set launch_uncommon [expr {($launch + $launch_early) / 2.0 - $common}]
    set capture_uncommon [expr {($capture + $capture_late) / 2.0 - $common}]
    set ocv [expr {($launch - $launch_early + $capture_late - $capture) / 2.0 - $credit}]
    set skew [expr {$launch_uncommon - $capture_uncommon}]
    set credit_gap [expr {$common_late - $common_early - $credit}]
    return [list $launch $capture $credit $common $common_pin $launch_uncommon $capture_uncommon $skew $ocv $credit_gap]
}

# Endpoints under the window, and the worst path from each reset port
set paths {}
foreach path_end [find_timing_paths -path_group core_clk -path_delay max -slack_max $window \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[master_of [get_property $path_end endpoint]] eq "port"} { continue }
    lappend paths [take_apart $path_end]
}
if {![llength $paths]} { error "no core_clk register endpoint under $window ps" }
set resets {}
foreach port {core_rst_n mdm_rst_n apb_rst_n} {
    set found [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $found]} { error "no timed path from $port" }
    dict set resets $port [take_apart [lindex $found 0]]
}

# Endpoint lines
set columns {endpoint startpoint unit end_kind start_kind slack_ps launch_latency_ps capture_latency_ps crpr_ps
    common_pin common_ps launch_uncommon_ps capture_uncommon_ps skew_ps ocv_uncommon_ps clock_to_output_ps cell_ps
    wire_ps levels buffers setup_ps}
set channel [open $::env(GRADE_PATHS) w]
puts $channel "# core_clk setup endpoints under $window ps, func mode, slow corner, core_clk $period ps,\
    uncertainty $uncertainty ps"
puts $channel "# block $::env(TIMING_DB), parasitics $::env(TIMING_SPEF)"
puts $channel [join $columns \t]
set failing 0
set largest_gap 0.0
foreach path $paths {
    lassign [clocks_of $path] launch capture credit common common_pin launch_uncommon capture_uncommon skew ocv gap
    lassign [stages $path $launch] clock_to_output cells wires levels buffers
    set largest_gap [expr {max($largest_gap, abs($gap))}]
    set figures [lmap value [list [dict get $path slack] $launch $capture $credit] { format %.2f $value }]
    lappend figures $common_pin {*}[lmap value [list $common $launch_uncommon $capture_uncommon $skew $ocv \
        $clock_to_output $cells $wires] { format %.2f $value }]
    puts $channel [join [list [dict get $path endpoint] [dict get $path startpoint] \
        [unit_of [dict get $path endpoint]] [end_kind [dict get $path end_master]] \
        [start_kind [dict get $path start_master]] {*}$figures $levels $buffers \
        [format %.2f [dict get $path setup]]] \t]
    if {[dict get $path slack] < 0} { incr failing }
}
set worst_core [dict get [lindex $paths 0] slack]
puts $channel "# largest gap between the credit and the common driver's late-early spread [format %.2f $largest_gap] ps"
puts $channel "# endpoints [llength $paths], under 0 ps $failing, worst [format %.2f $worst_core] ps"
close $channel

set report [open $::env(GRADE_REPORT) w]
puts $report "core_clk $period ps, func mode, slow corner: worst setup slack [format %.2f [worst_slack -max]] ps,\
    core_clk group [format %.2f $worst_core] ps, [llength $paths] endpoints under $window ps, $failing under 0 ps"

# Reset ports: their bound is one period of the fastest clock; wire length and place of every stage
dict for {port path} $resets {
    puts $report "\n== $port: slack [format %.2f [dict get $path slack]] ps to [dict get $path endpoint],\
        port at x [format %.2f [x_of $port]] um"
    puts $report [format "%10s %10s %9s %9s  %-24s %s" arrival_ps delay_ps x_um hpwl_um cell pin]
    set previous 0.0
    set length 0.0
    set buffers 0
    foreach point [dict get $path points] {
        lassign $point name direction master arrival
        set wire ""
        if {$direction ne "input" || $master eq "port"} {
            set wire [format %.1f [half_perimeter [[terminal_of $name] getNet]]]
            set length [expr {$length + $wire}]
            if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
        }
        puts $report [format "%10.2f %10.2f %9.2f %9s  %-24s %s" $arrival [expr {$arrival - $previous}] \
            [x_of $name] $wire $master $name]
        set previous $arrival
    }
    puts $report "$port: [format %.1f $length] um of net half perimeter through $buffers buffers and inverters"
}

# Check of the clock split on the worst endpoint, against report_checks' own figures
set worst [lindex $paths 0]
lassign [clocks_of $worst] launch capture credit common common_pin
lassign [stages $worst $launch] clock_to_output
puts $report [format "\n== worst endpoint: launch latency %.2f ps, clock-to-output %.2f ps, capture latency %.2f ps,\
    setup %.2f ps, pessimism removal %.2f ps, common part to %s" $launch $clock_to_output $capture \
    [dict get $worst setup] $credit $common_pin]
close $report

# Paths as report_checks gives them, appended to the report
proc append_paths {title args} {
    set channel [open $::env(GRADE_REPORT) a]
    puts $channel "\n== $title"
    close $channel
    report_checks {*}$args >> $::env(GRADE_REPORT)
}

append_paths "worst core_clk endpoint" -path_delay max -path_group core_clk -format full_clock_expanded -digits 2

# Worst path of each unit, with its clock paths
set units {}
foreach path $paths {
    set unit [unit_of [dict get $path endpoint]]
    if {![dict exists $units $unit]} { dict set units $unit [dict get $path endpoint] }
}
dict for {unit endpoint} $units {
    append_paths "worst core_clk endpoint of $unit" -path_delay max -path_group core_clk -to [get_pins $endpoint] \
        -format full_clock_expanded -fields {fanout cap} -digits 2
}

# Reset ports
foreach port {core_rst_n mdm_rst_n apb_rst_n} {
    append_paths $port -from [get_ports $port] -path_delay max -format full -fields {fanout cap} -digits 2
}

# Worst setup endpoints of every path group, the crossing bounds among them
append_paths "worst setup endpoints of each group" -path_delay max -group_path_count 3 -format end
