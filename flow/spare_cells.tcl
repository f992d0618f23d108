# Spare cells for metal-only changes: clusters on a regular grid, fixed before the clock trees

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# Mix of one cluster
# The flop carries a new register bit, whose QN feeds an AND2 to gate a control such as the scheduler's release
# without an inverter. The AO22 takes a read-back term into a read-data bit. The HB1 delay cell is there for hold,
# because a new short register path in a metal-only change can't get a repair cell of its own.
set spare_mix {
    flop  SDFHx1_ASAP7_75t_L  1
    inv   INVx1_ASAP7_75t_L   2
    buf   BUFx4f_ASAP7_75t_L  1
    nand  NAND2x1_ASAP7_75t_L 2
    nor   NOR2x1_ASAP7_75t_L  2
    aoi   AOI22x1_ASAP7_75t_L 1
    oai   OAI22x1_ASAP7_75t_L 1
    xor   XOR2x1_ASAP7_75t_L  1
    ao    AO22x1_ASAP7_75t_L  1
    and   AND2x2_ASAP7_75t_L  1
    delay HB1xp67_ASAP7_75t_L 1
}
set tie_master TIELOx1_ASAP7_75t_L

# Grid
# The outline's columns and rows of clusters, 64 in all, spread evenly over the core
source $::env(OUTLINE_FILE)
lassign [dict get $::outline spare_grid] columns grid_rows
if {$columns * $grid_rows != 64} { error "the outline's spare grid holds [expr {$columns * $grid_rows}] clusters, not 64" }
set pitch_x [expr {double([$spare_core dx]) / $columns}]
set pitch_y [expr {double([$spare_core dy]) / $grid_rows}]

# Row segments and what already holds their sites
# Taps, end caps and SRAMs are fixed by now. Ordinary cells are only globally placed, and detailed placement
# later moves them off the spares.
set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set level [expr {([$box yMin] - [$spare_core yMin]) / $row_height}]
    lappend segments [list $level [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [$row getSpacing]]
}
set taken {}
proc take {level x0 x1} {
    global taken
    dict lappend taken $level [list $x0 $x1]
}
foreach inst [$spare_block getInsts] {
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        take [expr {($y - [$spare_core yMin]) / $row_height}] [$box xMin] [$box xMax]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] - ([$box yMin] - [$spare_core yMin]) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        take [expr {($y - [$spare_core yMin]) / $row_height}] [$box xMin] [$box xMax]
    }
}

# Nearest free place in a segment for a cell of the given width, as {cost x}
proc free_place {segment width x y} {
    global taken
    lassign $segment level x0 x1 row_y orient step
    set cost_y [expr {abs($row_y - $y)}]
    set gaps [list [list $x0 $x1]]
    if {[dict exists $taken $level]} {
        set gaps {}
        set start $x0
        foreach span [lsort -integer -index 0 [dict get $taken $level]] {
            lassign $span left right
            if {$right <= $start || $left >= $x1} continue
            if {$left > $start} { lappend gaps [list $start $left] }
            set start [expr {max($start, $right)}]
        }
        if {$start < $x1} { lappend gaps [list $start $x1] }
    }
    set best {}
    foreach gap $gaps {
        lassign $gap left right
        set left [expr {$x0 + (($left - $x0 + $step - 1) / $step) * $step}]
        set right [expr {$x0 + (($right - $x0) / $step) * $step}]
        if {$right - $left < $width} continue
        set want [expr {$x0 + (($x - $width / 2 - $x0) / $step) * $step}]
        set place [expr {min(max($want, $left), $right - $width)}]
        set cost [expr {$cost_y + abs($place + $width / 2 - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $place] }
    }
    return $best
}

# A grid point on an SRAM or its halo moves to the nearest row point at least 2.5 um inside a segment, so that
# the cluster stays on one side of the SRAM.
set inset [expr {round(2.5 * $spare_dbu)}]
proc cluster_centre {x y} {
    global segments inset row_height
    set best {}
    foreach segment $segments {
        lassign $segment level x0 x1 row_y
        if {$x1 - $x0 < 2 * $inset} continue
        set centre_y [expr {$row_y + $row_height / 2}]
        set near_x [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
        set cost [expr {abs($near_x - $x) + abs($centre_y - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $near_x $centre_y] }
    }
    return [lrange $best 1 2]
}

# Clock port behind a clock net, through clock gates and buffers
proc spare_clock_root {net} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set input [$inst findITerm CLK] } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [$inst findITerm A]
    } else {
        return ""
    }
    if {[$input getNet] eq "NULL"} { return "" }
    return [spare_clock_root [$input getNet]]
}

# Flops by clock and place, for the domain of each cluster
set flops {}
set roots {}
foreach inst [$spare_block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    if {[$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    if {![dict exists $roots $net]} { dict set roots $net [spare_clock_root $net] }
    set root [dict get $roots $net]
    if {$root ni {core_clk mdm_clk apb_clk}} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $root]
}

# Cluster centres
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set x [expr {round([$spare_core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$spare_core yMin] + ($row + 0.5) * $pitch_y)}]
        set name [format "spare_c%02d_r%d" $column $row]
        dict set clusters $name [concat [list $x $y] [cluster_centre $x $y]]
    }
}

proc nearest_cluster {x y} {
    global clusters
    set best ""
    set distance inf
    dict for {name entry} $clusters {
        lassign $entry grid_x grid_y centre_x centre_y
        set d [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$d < $distance} {
            set distance $d
            set best $name
        }
    }
    return [list $best $distance]
}

# Domain of each cluster's flop: the clock of most flops nearer to it than to any other cluster. A domain that
# wins no cluster takes the one holding most of its flops, so that every chain can take a spare.
set votes {}
foreach flop $flops {
    lassign $flop x y root
    dict incr votes "[lindex [nearest_cluster $x $y] 0] $root"
}
set domain_of {}
dict for {name entry} $clusters {
    set domain core_clk
    set most 0
    foreach clock {core_clk mdm_clk apb_clk} {
        set count [expr {[dict exists $votes "$name $clock"] ? [dict get $votes "$name $clock"] : 0}]
        if {$count > $most} {
            set most $count
            set domain $clock
        }
    }
    dict set domain_of $name $domain
}
foreach clock {mdm_clk apb_clk} {
    if {$clock in [dict values $domain_of]} continue
    set host ""
    set most 0
    dict for {key count} $votes {
        lassign $key name root
        if {$root eq $clock && $count > $most && [dict get $domain_of $name] eq "core_clk"} {
            set most $count
            set host $name
        }
    }
    if {$host eq ""} { error "spare cells: no cluster near an $clock flop" }
    dict set domain_of $host $clock
}

# Cells
set scan_enable [$spare_block findNet scan_en]
if {$scan_enable eq "NULL"} { error "spare cells: no net scan_en" }
set db [ord::get_db]
set kinds {}
set placed_count 0
dict for {name entry} $clusters {
    lassign $entry grid_x grid_y x y
    set tie_net [odb::dbNet_create $spare_block ${name}_tie]
    set cells [list [list tielo $tie_master]]
    foreach {kind master count} $spare_mix {
        for {set index 1} {$index <= $count} {incr index} { lappend cells [list $kind$index $master] }
    }
    set members {}
    foreach cell [lsort -decreasing -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $a 1]] getWidth] - [[[ord::get_db] findMaster [lindex $b 1]] getWidth]}
    }}} $cells] {
        lassign $cell label master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare cells: no cell $master_name" }
        set width [$master getWidth]
        set best {}
        foreach segment $segments {
            lassign $segment level x0 x1 row_y
            if {abs($row_y - $y) > 12 * $row_height || $x1 - $x0 < $width} continue
            set found [free_place $segment $width $x $y]
            if {[llength $found] && (![llength $best] || [lindex $found 0] < [lindex $best 0])} {
                set best [list {*}$found $segment]
            }
        }
        if {![llength $best]} { error "spare cells: no free site for $label near cluster $name" }
        lassign $best cost place segment
        lassign $segment level x0 x1 row_y orient

        set inst [odb::dbInst_create $spare_block $master ${name}_$label]
        $inst setOrient $orient
        $inst setLocation $place $row_y
        $inst setPlacementStatus FIRM
        take $level $place [expr {$place + $width}]
        lappend members $inst

        # Inputs low, outputs open; the flop is clocked from its domain's port and awaits the scan chains
        if {$label eq "tielo"} {
            [$inst findITerm L] connect $tie_net
            continue
        }
        if {$label eq "flop1"} {
            set clock [dict get $domain_of $name]
            [$inst findITerm CLK] connect [[$spare_block findBTerm $clock] getNet]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $tie_net
            dict incr kinds "flop $clock"
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            dict incr kinds [regsub {[0-9]+$} $label {}]
        }
        incr placed_count
    }

    # Centre of the placed cluster
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    dict set clusters $name [list $grid_x $grid_y [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
global_connect

# Repair must leave the spare gates and their ties alone. The flops stay free of it, because the tree builder
# stops at a dont_touch register (ODB-0370).
set_dont_touch [get_cells -filter "ref_name != SDFHx1_ASAP7_75t_L" spare_c*]
set_dont_touch [get_nets spare_c*_tie]

# Reach from every standard cell and from each region's flops
set regions {
    "burst buffer"  {^u_burst_buf\.}
    "lane group 0"  {^u_mask_filter\.(g_lane\\?\[[01]|u_store\.g_grp\\?\[0)}
    "lane group 1"  {^u_mask_filter\.(g_lane\\?\[[23]|u_store\.g_grp\\?\[1)}
    "lane group 2"  {^u_mask_filter\.(g_lane\\?\[[45]|u_store\.g_grp\\?\[2)}
    "lane group 3"  {^u_mask_filter\.(g_lane\\?\[[67]|u_store\.g_grp\\?\[3)}
    "resampler"     {^u_resampler\.}
    "corrector"     {^u_corrector\.}
    "LMS"           {^u_lms\.}
    "register file" {^u_(regbus|apb_bridge|apb_slave)\.}
}
set worst 0
set worst_cell ""
set reach {}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_c* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_cluster $x $y] cluster distance
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
    }
    if {![regexp {^(SDF|DFF)} [$master getName]]} continue
    foreach {region pattern} $regions {
        if {![regexp $pattern [$inst getName]]} continue
        dict update reach $region entry {
            if {![info exists entry]} { set entry [list 0 {} 0] }
            lassign $entry flop_count near far
            dict set near $cluster 1
            set entry [list [incr flop_count] $near [expr {max($far, $distance)}]]
        }
    }
}

set report [open $::env(FLOW_DIR)/reports/spare_cells.txt w]
puts $report "spare_cells $placed_count"
puts $report "tie_cells [dict size $clusters]"
puts $report "clusters [dict size $clusters] ($columns columns, $grid_rows rows)"
puts $report [format "pitch_um %.2f x %.2f" [expr {$pitch_x / $spare_dbu}] [expr {$pitch_y / $spare_dbu}]]
puts $report "\nkind      count"
foreach {kind master count} $spare_mix {
    if {$kind eq "flop"} continue
    puts $report [format "%-9s %5d  %s" $kind [dict get $kinds $kind] $master]
}
puts $report "\nflops by clock"
foreach clock {core_clk mdm_clk apb_clk} {
    puts $report [format "%-9s %5d" $clock [expr {[dict exists $kinds "flop $clock"] ? [dict get $kinds "flop $clock"] : 0}]]
}
puts $report [format "\nfarthest_cell_um %.1f (%s, after global placement)" [expr {$worst / $spare_dbu}] $worst_cell]
puts $report "\nregion            flops  clusters_nearest  farthest_flop_um"
foreach {region pattern} $regions {
    if {![dict exists $reach $region]} { error "spare cells: no flop of the $region" }
    lassign [dict get $reach $region] flop_count near far
    puts $report [format "%-17s %5d  %16d  %16.1f" $region $flop_count [dict size $near] [expr {$far / $spare_dbu}]]
}
puts $report "\ncluster      grid_um            placed_um          flop_clock"
dict for {name entry} $clusters {
    lassign $entry grid_x grid_y x y
    puts $report [format "%-12s %7.2f %7.2f    %7.2f %7.2f    %s" $name [expr {double($grid_x) / $spare_dbu}] \
        [expr {double($grid_y) / $spare_dbu}] [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] \
        [dict get $domain_of $name]]
}
close $report
puts "spare cells: $placed_count in [dict size $clusters] clusters, farthest cell [format %.1f [expr {$worst / $spare_dbu}]] um"
