# Libraries, corners and cell choices for every layout stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Corners: slow for setup, fast for hold; the hand-off views load one corner a session (CORNERS)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set code [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_*.lib*]
        }
    }
    # The SRAMs have one typical view, which serves both corners; the constraints derate it.
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Cells kept out of repair, as in synthesis
set barred {}
foreach pattern {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*} {
    foreach cell [get_lib_cells */$pattern] {
        set name [get_name $cell]
        if {$name ni $barred} { lappend barred $name }
    }
}
set_dont_use $barred

# The HB delay cells stay barred as plain buffers. Hold repair at the SRAM inputs frees them
# (unset_dont_use $hold_cells), since one gives the 50 ps there that would take about five buffers.
set hold_cells [lsort -unique [lmap cell [get_lib_cells */HB*xp*] { get_name $cell }]]

# Fill: decaps where they fit, then fillers, in both threshold flavours because the rows hold both
proc fill_cells {} {
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(DECAPx(1|2|4|6|10)|FILLER|FILLERxp5)_ASAP7_75t_S?L$} [$master getName]]} {
                lappend found [$master getName]
            }
        }
    }
    return $found
}

# The flow reads the functional constraints with the scan enable left free, so that shift paths are built
# and hold-repaired here; sign-off holds it in each mode.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    unset_case_analysis [get_ports scan_en]
    # Sign-off holds scan_en in both modes, so its setup is the flow's own concern. Into mdm_clk and apb_clk
    # registers it falls under the crossing bound, which counts from core_clk's mean arrival once the tree is
    # built and leaves the scan_en tree no time at all. Hold into those domains is already left out there.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks {mdm_clk apb_clk}]
    source $::platform/setRC.tcl
}

# Parasitics of a routed stage
# The layout tool's own extractor reads about a fifth more wire capacitance than OpenROAD's from the same DEF
# and rules, which put setup 7 ps from sign-off's reading. A routed stage is therefore extracted by OpenROAD
# from its DEF, as sign-off extracts it, and the SPEF is read back for every corner.
proc extract_routed {name} {
    set def $::env(FLOW_DIR)/$name.def
    set spef $::env(FLOW_DIR)/$name.spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef PLATFORM_DIR=$::platform THREADS=$::env(THREADS) \
        openroad -threads $::env(THREADS) -no_init -no_splash -exit flow/extract.tcl >& $::env(FLOW_DIR)/${name}_extract.log
    read_routed $name
}

proc read_routed {name} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(FLOW_DIR)/$name.spef
    }
}

# Timing of a routed stage as sign-off reads it, one OpenROAD session a mode and corner, six side by side.
# Returns each hold endpoint under the margin with its worst slack over the sessions.
proc signoff_view {name} {
    set def $::env(FLOW_DIR)/$name.def
    set spef $::env(FLOW_DIR)/$name.spef
    set views {}
    set jobs {}
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            lappend views ${mode}_$corner
            file delete $::env(FLOW_DIR)/reports/${name}_${mode}_${corner}_timing.txt \
                $::env(FLOW_DIR)/reports/${name}_${mode}_${corner}_hold_endpoints.txt
            lappend jobs "env CORNERS=$corner TIMING_MODE=$mode TIMING_NAME=$name TIMING_DEF=$def TIMING_SPEF=$spef\
                THREADS=2 openroad -threads 2 -no_init -no_splash -exit flow/timing_view.tcl\
                > $::env(FLOW_DIR)/${name}_view_${mode}_$corner.log 2>&1 &"
        }
    }
    exec sh -c "[join $jobs \n]\nwait"

    set short {}
    foreach view $views {
        set path $::env(FLOW_DIR)/reports/${name}_${view}_hold_endpoints.txt
        if {![file exists $::env(FLOW_DIR)/reports/${name}_${view}_timing.txt] || ![file exists $path]} {
            error "no sign-off view of $name for $view, see $::env(FLOW_DIR)/${name}_view_$view.log"
        }
        set channel [open $path r]
        foreach line [split [string trim [read $channel]] \n] {
            if {$line eq ""} continue
            if {[scan $line "%s %f" pin slack] != 2} { error "unreadable line in $path: $line" }
            if {![dict exists $short $pin] || $slack < [dict get $short $pin]} { dict set short $pin $slack }
        }
        close $channel
    }
    return $short
}

proc save_stage {name} {
    write_db $::env(FLOW_DIR)/$name.odb
    write_def $::env(FLOW_DIR)/$name.def
}

proc report_stage {name} {
    set path $::env(FLOW_DIR)/reports/$name.txt
    report_worst_slack -max > $path
    report_tns >> $path
    report_design_area >> $path
}

# Clock arrival at each pin: midway between early and late of the rising edge, at one corner
proc clock_arrivals {clock corner pins} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no rising $clock arrival at [get_full_name $pin] at $corner"
        }
        dict set found $pin [expr {($early + $late) / 2}]
    }
    return $found
}

# Register clock pins of each clock that lie on a path from or to a port; resets and test controls aside
proc port_registers {} {
    set skipped [concat [lmap clock [all_clocks] { get_name $clock }] {core_rst_n mdm_rst_n apb_rst_n scan_en test_mode}]
    set inputs [lmap port [all_inputs] { expr {[get_name $port] in $skipped ? [continue] : $port }}]
    set found {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint_clock_pin]
        if {$pin eq "" || [get_property [get_cells -of_objects $pin] is_memory]} continue
        dict set found [get_name [get_property $path endpoint_clock]] [get_full_name $pin] $pin
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_memory]} continue
        dict set found [get_name [get_property $path startpoint_clock]] [get_full_name $pin] $pin
    }
    return $found
}

# Insertion delay and skew of each clock at each corner, the SRAMs and the port registers against the mean
proc report_clock_tree {name} {
    set report [open $::env(FLOW_DIR)/reports/${name}_clocks.txt w]
    set ports [port_registers]
    puts $report [format "%-9s %-6s %7s %9s %9s %9s %8s %14s %14s" clock corner sinks min_ps mean_ps max_ps skew_ps \
        sram_from_mean port_from_mean]
    set slews {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set sinks {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory]} continue
            lappend sinks $pin
        }
        set srams {}
        foreach pin [get_pins -of_objects [get_cells -hier -filter "is_memory == 1"] -filter "direction == input"] {
            if {[get_property $pin is_clock] && $clock in [lmap item [get_property $pin clocks] { get_name $item }]} {
                lappend srams $pin
            }
        }
        set port_pins [expr {[dict exists $ports $clock] ? [dict values [dict get $ports $clock]] : {}}]
        set slowest [lindex [lsort -real -decreasing -index 0 [lmap pin [concat $sinks $srams] {
            list [get_property $pin slew_max] [get_full_name $pin]
        }]] 0]
        lappend slews [format "%-9s largest clock pin slew %.1f ps at %s" $clock {*}$slowest]
        foreach corner $::corners {
            set times [dict values [clock_arrivals $clock $corner $sinks]]
            if {![llength $times]} { error "no arrival at the registers of $clock at $corner" }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set offsets {}
            foreach group [list $srams $port_pins] {
                set worst 0.0
                set where "-"
                dict for {pin time} [clock_arrivals $clock $corner $group] {
                    if {abs($time - $mean) >= abs($worst)} {
                        set worst [expr {$time - $mean}]
                        set where [get_full_name $pin]
                    }
                }
                lappend offsets [format "%+.1f (%d)" $worst [llength $group]] $where
            }
            puts $report [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %8.1f %14s %14s" $clock $corner [llength $times] \
                $low $mean $high [expr {$high - $low}] [lindex $offsets 0] [lindex $offsets 2]]
            puts $report [format "%17s worst SRAM %s, worst port register %s" "" [lindex $offsets 1] [lindex $offsets 3]]
        }
    }
    puts $report ""
    puts $report [join $slews \n]
    close $report
}

# Setup and hold by corner, and instances by kind
proc report_timing_figures {name} {
    set report [open $::env(FLOW_DIR)/reports/${name}_timing.txt w]
    puts $report [format "%-6s %13s %13s %13s %12s %12s %12s" corner setup_wns_ps setup_tns_ps setup_failing \
        hold_wns_ps hold_tns_ps hold_failing]
    foreach corner $::corners {
        set failing {}
        foreach side {max min} {
            lappend failing [llength [find_timing_paths -path_delay $side -scene $corner -slack_max 0 \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
        }
        puts $report [format "%-6s %13.1f %13.1f %13d %12.1f %12.1f %12d" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [lindex $failing 0] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner] [lindex $failing 1]]
    }

    puts $report ""
    puts $report "slew_violations [sta::max_slew_violation_count]"
    puts $report "capacitance_violations [sta::max_capacitance_violation_count]"

    set kinds {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set cell [get_cells [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            set kind sram
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            set kind fill_tap
        } elseif {[string match SDF* $master]} {
            set kind scan_flop
        } elseif {[string match ICG* $master]} {
            set kind clock_gate
        } elseif {[get_property $cell is_sequential]} {
            set kind other_register
        } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter])
                  && [sta::is_clock [get_pins -of_objects $cell -filter "direction == output"]]} {
            set kind clock_buffer
        } elseif {[string match hold* [$inst getName]]} {
            set kind hold_buffer
        } else {
            set kind logic
        }
        dict incr kinds $kind
    }
    puts $report ""
    foreach kind {logic hold_buffer clock_buffer clock_gate scan_flop other_register sram fill_tap} {
        puts $report [format "%-15s %7d" $kind [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
    }
    close $report
}

# Router's rule check and antennas of a routed stage
proc report_route_checks {name} {
    set markers $::env(FLOW_DIR)/reports/${name}_drc_final.rpt
    drt::check_drc -output_file $markers
    set channel [open $markers r]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    set antennas [check_antennas -report_file $::env(FLOW_DIR)/reports/${name}_antenna.txt]
    set report [open $::env(FLOW_DIR)/reports/${name}_checks.txt w]
    puts $report "drc_violations $violations"
    puts $report "antenna_violations $antennas"
    close $report
}

# Port buffers
# Setup repair can take out the buffer that buffer_ports put on a port, and sign-off wants one on every port that
# switches. A port found without one gets a new buffer beside it.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set restored {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set cells {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$port getIoType] eq "INPUT" || [$iterm isOutputSignal]} { lappend cells [get_cells [$inst getName]] }
        }
        if {![llength $cells]} continue
        if {![llength [lmap cell $cells { expr {[get_property $cell is_buffer] ? [continue] : $cell} }]]} continue
        set box [$port getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {[$port getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$port getName]]] \
                -location $location -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports [$port getName]] \
                -location $location -buffer_name port_buffer -net_name port_net
        }
        lappend restored [$port getName]
    }
    puts "port buffers restored: [llength $restored] [lrange $restored 0 19]"
}

# Cell density of each of the outline's regions: the area of the standard cells whose middle lies in the region
# (taps and spares included) over the area of the rows in it, which the SRAMs and their halos have already cut.
proc report_regions {name} {
    if {![info exists ::outline]} { source $::env(OUTLINE_FILE) }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_x [[$block getCoreArea] xMin]
    set bounds {}
    foreach {region west east} [dict get $::outline regions] {
        lappend bounds $region [expr {$core_x + round($west * $dbu)}] [expr {$core_x + round($east * $dbu)}]
    }
    set cells {}
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach {region x0 x1} $bounds {
            if {$middle >= $x0 && $middle < $x1} {
                dict incr cells $region [expr {[$box dx] * [$box dy]}]
                break
            }
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach {region x0 x1} $bounds {
            set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
            if {$overlap > 0} { dict incr rows $region [expr {$overlap * [$box dy]}] }
        }
    }
    set report [open $::env(FLOW_DIR)/reports/${name}_regions.txt w]
    puts $report "outline [dict get $::outline name]"
    puts $report [format "%-10s %9s %9s %9s %9s" region x0_um x1_um cells_um2 density]
    foreach {region x0 x1} $bounds {
        set cell_area [expr {[dict exists $cells $region] ? double([dict get $cells $region]) / $dbu / $dbu : 0.0}]
        set row_area [expr {[dict exists $rows $region] ? double([dict get $rows $region]) / $dbu / $dbu : 0.0}]
        puts $report [format "%-10s %9.2f %9.2f %9.0f %8.1f%%" $region [expr {double($x0 - $core_x) / $dbu}] \
            [expr {double($x1 - $core_x) / $dbu}] $cell_area [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
    }
    close $report
}
