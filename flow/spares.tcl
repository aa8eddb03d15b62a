# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Row segments, in um
# The floorplan cut the rows out of the macro halos and the keep-out, so a point on a row is
# outside all of them.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Placement blockages: the macro halos and the keep-out
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Cell masters and the width of a cluster laid in two rows
set cluster_width 0.0
foreach {name master_name} $plan(spare_cells) {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
    }
    set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
}
set cluster_width [expr {ceil($cluster_width / 2.0 / $site_width) * $site_width + 4 * $site_width}]

# Nearest point of a row where a cluster fits, with a row above or below it for its second half
proc spare_snap {x y} {
    global rows cluster_width row_height
    set best {}
    set best_distance 1e30
    foreach row $rows {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $cluster_width} {
            continue
        }
        set fit_x [expr {min(max($x - $cluster_width / 2.0, $x0), $x1 - $cluster_width)}]
        set distance [expr {hypot($fit_x + $cluster_width / 2.0 - $x, $y0 + $row_height / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $fit_x $y0]
        }
    }
    return $best
}

# Grid over the core, without points in a halo or the keep-out
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pitch $plan(spare_pitch)
set clusters {}
set grid_dropped 0
for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        if {[spare_inside $x $y $blocked]} {
            incr grid_dropped
            continue
        }
        lappend clusters [list grid {*}[spare_snap $x $y]]
    }
}
puts "Spare: [llength $clusters] grid clusters at a pitch of $pitch um, $grid_dropped grid points in halos or the keep-out"

# Middle of a unit's placed cells within a box
proc spare_unit_middle {prefix box} {
    global dbu
    lassign $box x0 y0 x1 y1
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "${prefix}*" [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set location [$inst getLocation]
        set x [expr {[lindex $location 0] / double($dbu)}]
        set y [expr {[lindex $location 1] / double($dbu)}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr count
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {$count == 0} {
        error "no placed cell of $prefix lies in $box"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Rows between the table macros, outside their halos
lassign $plan(spare_table_macros) upper_name lower_name
set upper [[$block findInst $upper_name] getBBox]
set lower [[$block findInst $lower_name] getBBox]
if {[$upper yMin] < [$lower yMin]} {
    lassign [list $upper $lower] lower upper
}
set channel_x0 [expr {max([$upper xMin], [$lower xMin]) / double($dbu)}]
set channel_x1 [expr {min([$upper xMax], [$lower xMax]) / double($dbu)}]
set channel_rows {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$y0 >= [$lower yMax] / double($dbu) && $y1 <= [$upper yMin] / double($dbu)
            && $x0 <= $channel_x0 && $x1 >= $channel_x1} {
        lappend channel_rows $y0
    }
}
if {[llength $channel_rows] < 2} {
    error "the table channel between $upper_name and $lower_name has [llength $channel_rows] full rows"
}
set channel_rows [lsort -real $channel_rows]
set channel_y [lindex $channel_rows [expr {[llength $channel_rows] / 2 - 1}]]
set channel [list $channel_x0 [lindex $channel_rows 0] $channel_x1 [expr {[lindex $channel_rows end] + $row_height}]]
puts [format "Spare: table channel %.1f to %.1f um wide at y %.1f to %.1f um, %d rows" \
    $channel_x0 $channel_x1 [lindex $channel 1] [lindex $channel 3] [llength $channel_rows]]

# Clusters beside the units that late fixes change most often
foreach {unit prefix region} $plan(spare_units) {
    if {$region eq "table_channel"} {
        lassign [spare_unit_middle $prefix $channel] middle_x middle_y count
        puts [format "Spare: %d cells of %s in the table channel, middle at %.1f %.1f um" $count $unit $middle_x $middle_y]
        set spots [expr {max(1, int(($channel_x1 - $channel_x0) / $pitch))}]
        set spacing [expr {($channel_x1 - $channel_x0) / $spots}]
        for {set spot 0} {$spot < $spots} {incr spot} {
            set x [expr {$channel_x0 + ($spot + 0.5) * $spacing - $cluster_width / 2.0}]
            lappend clusters [list $unit $x $channel_y]
        }
    } else {
        lassign [spare_unit_middle $prefix [list $core_x0 $core_y0 $core_x1 $core_y1]] middle_x middle_y count
        puts [format "Spare: %d cells of %s, middle at %.1f %.1f um" $count $unit $middle_x $middle_y]
        lappend clusters [list $unit {*}[spare_snap $middle_x $middle_y]]
    }
}

# Rows left farthest from a cluster get one more, until none is beyond the reach
# Row points every 20 um keep the distance to their nearest cluster, updated for each new one.
# Rows too short for a cluster, beside the halos, are measured but get none.
set samples {}
set short_samples {}
foreach row $rows {
    lassign $row x0 y0 x1 y1
    for {set x $x0} {$x <= $x1} {set x [expr {$x + 20.0}]} {
        if {$x1 - $x0 >= $cluster_width} {
            lappend samples $x $y0
        } else {
            lappend short_samples $x $y0
        }
    }
}
puts "Spare: [expr {[llength $samples] / 2}] row points to reach"
set nearest {}
foreach {x y} $samples {
    set distance 1e30
    foreach cluster $clusters {
        lassign $cluster region cluster_x cluster_y
        set distance [expr {min($distance, hypot($cluster_x + $cluster_width / 2.0 - $x, $cluster_y + $row_height - $y))}]
    }
    lappend nearest $distance
}
set filled 0
while 1 {
    set reach 0.0
    set far 0
    set index 0
    foreach distance $nearest {
        if {$distance > $reach} {
            set reach $distance
            set far $index
        }
        incr index
    }
    if {$reach <= $plan(spare_reach)} {
        break
    }
    set far_x [lindex $samples [expr {2 * $far}]]
    set far_y [lindex $samples [expr {2 * $far + 1}]]
    set cluster [list fill {*}[spare_snap $far_x $far_y]]
    lassign $cluster region cluster_x cluster_y
    set updated {}
    foreach {x y} $samples distance $nearest {
        lappend updated [expr {min($distance, hypot($cluster_x + $cluster_width / 2.0 - $x, $cluster_y + $row_height - $y))}]
    }
    set nearest $updated
    set left [lindex $nearest $far]
    puts [format "Spare: row point %.1f %.1f um was %.1f um from a cluster, a new one at %.1f %.1f um leaves it %.1f um" \
        $far_x $far_y $reach $cluster_x $cluster_y $left]
    if {$left > $plan(spare_reach)} {
        error "no row site where a cluster fits within $plan(spare_reach) um of $far_x $far_y um"
    }
    lappend clusters $cluster
    incr filled
}
puts [format "Spare: %d clusters added where a row was over %.0f um from one, farthest row point now %.1f um away" \
    $filled $plan(spare_reach) $reach]
set short_reach 0.0
foreach {x y} $short_samples {
    set distance 1e30
    foreach cluster $clusters {
        lassign $cluster region cluster_x cluster_y
        set distance [expr {min($distance, hypot($cluster_x + $cluster_width / 2.0 - $x, $cluster_y + $row_height - $y))}]
    }
    set short_reach [expr {max($short_reach, $distance)}]
}
puts [format "Spare: %d row points in rows too short for a cluster, the farthest %.1f um from one" \
    [expr {[llength $short_samples] / 2}] $short_reach]

# Tie cells needed for the inputs held low and high
set low_inputs 0
set high_inputs 0
foreach {name master_name} $plan(spare_cells) {
    set master [$db findMaster $master_name]
    if {$master_name eq "sg13g2_antennanp"} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        if {[$mterm getName] eq "RESET_B"} {
            incr high_inputs
        } else {
            incr low_inputs
        }
    }
}
set tielo_count [expr {($low_inputs + $plan(spare_tie_fanout) - 1) / $plan(spare_tie_fanout)}]
set tiehi_count [expr {($high_inputs + $plan(spare_tie_fanout) - 1) / $plan(spare_tie_fanout)}]

# Create each cluster in two rows from its corner, held except for the flops
# The clock tree builder stops at a held flop, so the flops stay free. The diodes stay open.
set report [open $build/global/spares.tsv w]
puts $report "# Spare clusters of the global placement, written by flow/spares.tcl"
puts $report "cluster\tregion\tx_um\ty_um\tcells\tarea_um2"
set total_cells 0
set total_area 0.0
set numbers [dict create]
foreach cluster $clusters {
    lassign $cluster region cluster_x cluster_y
    set prefix [expr {$region in {grid fill} ? "c" : $region}]
    dict incr numbers $prefix
    set cluster_name [format "%s%02d" $prefix [expr {[dict get $numbers $prefix] - 1}]]
    set cells {}
    foreach {name master_name} $plan(spare_cells) {
        lappend cells $name $master_name
    }
    for {set tie 0} {$tie < $tielo_count} {incr tie} {
        lappend cells tielo$tie sg13g2_tielo
    }
    for {set tie 0} {$tie < $tiehi_count} {incr tie} {
        lappend cells tiehi$tie sg13g2_tiehi
    }

    set x $cluster_x
    set y $cluster_y
    set line_end [expr {$cluster_x + $cluster_width}]
    set area 0.0
    set insts {}
    foreach {name master_name} $cells {
        set master [$db findMaster $master_name]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$x + $width > $line_end} {
            set x $cluster_x
            set y [expr {$y + $row_height}]
        }
        set inst [odb::dbInst_create $block $master spare_${cluster_name}_$name]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        dict set insts $name $inst
        set x [expr {$x + $width}]
        set area [expr {$area + $width * $row_height}]
    }

    # Tie the inputs, each tie net within the fanout limit
    set low_nets {}
    for {set tie 0} {$tie < $tielo_count} {incr tie} {
        set net [odb::dbNet_create $block spare_${cluster_name}_low$tie]
        [[dict get $insts tielo$tie] findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_nets {}
    for {set tie 0} {$tie < $tiehi_count} {incr tie} {
        set net [odb::dbNet_create $block spare_${cluster_name}_high$tie]
        [[dict get $insts tiehi$tie] findITerm L_HI] connect $net
        lappend high_nets $net
    }
    set low_used 0
    set high_used 0
    foreach {name master_name} $plan(spare_cells) {
        if {$master_name eq "sg13g2_antennanp"} {
            continue
        }
        foreach iterm [[dict get $insts $name] getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getName] eq "RESET_B"} {
                $iterm connect [lindex $high_nets [expr {$high_used / $plan(spare_tie_fanout)}]]
                incr high_used
            } else {
                $iterm connect [lindex $low_nets [expr {$low_used / $plan(spare_tie_fanout)}]]
                incr low_used
            }
        }
    }
    if {$low_used != $low_inputs || $high_used != $high_inputs} {
        error "cluster $cluster_name: $low_used of $low_inputs inputs tied low, $high_used of $high_inputs tied high"
    }
    foreach net [concat $low_nets $high_nets] {
        $net setDoNotTouch 1
    }
    foreach {name master_name} $cells {
        if {$master_name ne "sg13g2_sdfrbpq_1"} {
            [dict get $insts $name] setDoNotTouch 1
        }
    }

    puts $report [format "%s\t%s\t%.2f\t%.2f\t%d\t%.1f" $cluster_name $region $cluster_x $cluster_y \
        [expr {[llength $cells] / 2}] $area]
    incr total_cells [expr {[llength $cells] / 2}]
    set total_area [expr {$total_area + $area}]
}
close $report
puts [format "Spare: %d clusters, %d cells, %.0f um2 (%.2f%% of the core), %d tielo and %d tiehi a cluster" \
    [llength $clusters] $total_cells $total_area \
    [expr {100.0 * $total_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}] $tielo_count $tiehi_count]
