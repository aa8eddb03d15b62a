# Floorplan: die, core, pad ring, macros and keep-out

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $build/synth/$design.v
link_design $design
read_constraints $sdc_file
free_scan_enable
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite CoreSite] ne "NULL"} {
        set site [$lib findSite CoreSite]
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add the growth of scan flops to the standard cell area
set scan_growth 0.0
set scan_count 0
foreach {inst scan_name} [dict get [scan_flops] swap] {
    set scan_master [[ord::get_db] findMaster $scan_name]
    set plain [$inst getMaster]
    set growth [expr {double([$scan_master getWidth]) - [$plain getWidth]}]
    set scan_growth [expr {$scan_growth + $growth * [$plain getHeight] / $dbu / $dbu}]
    incr scan_count
}

# Size the core from 53% utilization of the area outside the keep-out
lassign [cell_areas] cell_area macro_area
set scanned_area [expr {$cell_area + $scan_growth}]
set core_target [expr {($scanned_area + $macro_area) / $plan(utilization) + $plan(keepout) ** 2}]
set core_side [expr {sqrt($core_target)}]
set core_sites [expr {int(ceil($core_side / $site_width))}]
set core_rows [expr {int(ceil($core_side / $row_height))}]

# Keep a fixed core where the plan gives one
if {[info exists plan(core_size)]} {
    lassign $plan(core_size) fixed_width fixed_height
    set core_sites [expr {int(round($fixed_width / $site_width))}]
    set core_rows [expr {int(round($fixed_height / $row_height))}]
}
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Read each pad's side and position from its name, u_pad_<side><index>_<port>
set side_names {w west e east n north s south}
foreach side {west east north south} {
    set pads($side) {}
}
foreach inst [$block getInsts] {
    if {[regexp {^u_pad_([wens])(\d\d)_} [$inst getName] -> letter index]} {
        lappend pads([dict get $side_names $letter]) [list [scan $index %d] $inst]
    }
}

# Place gaps beside supply pads, corners counted as neighbours
foreach side {west east north south} {
    set pads($side) [lsort -integer -index 0 $pads($side)]
    if {[llength $pads($side)] != $plan(pads_per_side)} {
        error "the $side side has [llength $pads($side)] pads, not $plan(pads_per_side)"
    }
    set gaps($side) {}
    set previous 0
    foreach entry $pads($side) {
        set supply [regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[[lindex $entry 1] getMaster] getName]]
        lappend gaps($side) [expr {$supply || $previous ? $plan(supply_pad_gap) : 0.0}]
        set previous $supply
    }
    set gaps($side,end) [expr {$previous ? $plan(supply_pad_gap) : 0.0}]
}

# Size the die for the core and for the pads, whichever is larger
set ring_depth [expr {$plan(io_offset) + $plan(pad_depth)}]
set widest_gaps 0.0
foreach side {west east north south} {
    set total [expr {[tcl::mathop::+ {*}$gaps($side)] + $gaps($side,end)}]
    set widest_gaps [expr {max($widest_gaps, $total)}]
}
set die_for_pads [expr {2 * $ring_depth + $plan(pads_per_side) * $plan(pad_pitch) + $widest_gaps}]
set die_for_core [expr {max($core_width, $core_height) + 2 * ($ring_depth + $plan(core_ring_space))}]
set die [expr {ceil(max($die_for_pads, $die_for_core))}]

# Center the core on the die, on the cells' grid
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die $die] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Floorplan: %d flops to scan add %.0f um2; cells %.0f um2, macros %.0f um2" \
    $scan_count $scan_growth $scanned_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f um (pads need %.0f, core %.0f)" \
    $core_width $core_height $core_x $core_y $die $die_for_pads $die_for_core]

# Supply connections of cells, macros and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Make tracks on the cells' grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Pad ring rows at the kit's offset from the die edge
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $plan(io_offset)

# Place the pads side by side, with the west side's slack at its south end
set rows {west IO_WEST east IO_EAST north IO_NORTH south IO_SOUTH}
foreach side {west east north south} {
    set slack [expr {$die - 2 * $ring_depth - $plan(pads_per_side) * $plan(pad_pitch) \
        - [tcl::mathop::+ {*}$gaps($side)] - $gaps($side,end)}]
    set lead [expr {$side eq "west" ? $slack : floor($slack / 2)}]
    set position [expr {$ring_depth + $lead}]
    foreach entry $pads($side) gap $gaps($side) {
        set position [expr {$position + $gap}]
        place_pad -row [dict get $rows $side] -location $position [[lindex $entry 1] getName]
        set position [expr {$position + $plan(pad_pitch)}]
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
remove_io_rows
place_io_terminals */pad
global_connect
check_supplies

# Core corners in microns
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find a macro's size in microns
proc macro_size {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "macro $name is not in the netlist"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Accumulator band along the north edge, two rows of two, pin edges facing one channel
lassign [macro_size u_core.u_acc_lead_sum.u_macro] band_width band_height
set band_span [expr {2 * $band_width + 2 * $plan(halo_other)}]
set band_x [expr {$core_x0 + round(($core_x1 - $core_x0 - $band_span) / 2 / $site_width) * $site_width}]
set upper_y [expr {$core_y1 - $band_height}]
set lower_y [expr {$upper_y - $plan(accumulator_channel) - $band_height}]
set spots(north_west_upper) [list $band_x $upper_y]
set spots(north_east_upper) [list [expr {$band_x + $band_width + 2 * $plan(halo_other)}] $upper_y]
set spots(north_west_lower) [list $band_x $lower_y]
set spots(north_east_lower) [list [expr {$band_x + $band_width + 2 * $plan(halo_other)}] $lower_y]

# Table pair flush with the east edge at mid height, pin edges facing the write channel
lassign [macro_size u_core.u_table0.u_macro] table_width table_height
set pair_height [expr {2 * $table_height + $plan(table_channel)}]
set table_x [expr {$core_x1 - $table_width}]
set table_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $pair_height) / 2 / $row_height) * $row_height}]
set spots(east_lower) [list $table_x $table_y]
set spots(east_upper) [list $table_x [expr {$table_y + $table_height + $plan(table_channel)}]]

# Place the macros, and block their halos: 40 um on the pin edge, 20 um elsewhere
set blocked {}
foreach {name spot orientation pins} $plan(macros) {
    lassign $spots($spot) x y
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lassign [macro_size $name] width height
    set below [expr {$pins eq "down" ? $plan(halo_pin_edge) : $plan(halo_other)}]
    set above [expr {$pins eq "up" ? $plan(halo_pin_edge) : $plan(halo_other)}]
    set halo [list \
        [expr {max($core_x0, $x - $plan(halo_other))}] \
        [expr {max($core_y0, $y - $below)}] \
        [expr {min($core_x1, $x + $width + $plan(halo_other))}] \
        [expr {min($core_y1, $y + $height + $above)}]]
    create_blockage -region $halo
    lappend blocked $halo
    puts [format "Macro %s: %s at (%.3f, %.3f), pins %s" $name $orientation $x $y $pins]
}

# Keep-out at the core's south-west corner, free of cells and of Metal1 to Metal4
set keepout [list $core_x0 $core_y0 [expr {$core_x0 + $plan(keepout)}] [expr {$core_y0 + $plan(keepout)}]]
create_blockage -region $keepout
foreach layer $plan(keepout_layers) {
    create_obstruction -region $keepout -layer $layer
}
lappend blocked $keepout

# Cut the rows out of the halos and the keep-out, so that no rail runs there
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach area $blocked {
        lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
            continue
        }
        set kept {}
        foreach piece $free {
            lassign $piece from to
            if {$x0 > $from} {
                lappend kept [list $from [expr {min($to, $x0)}]]
            }
            if {$x1 < $to} {
                lappend kept [list [expr {max($from, $x1)}] $to]
            }
        }
        set free $kept
    }
    if {$free eq [list [list [$box xMin] [$box xMax]]]} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row_site getWidth]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set piece_index 0
    foreach piece $free {
        lassign $piece from to
        set from [expr {$origin + int(ceil(double($from - $origin) / $step)) * $step}]
        set sites [expr {($to - $from) / $step}]
        if {$sites >= 10} {
            odb::dbRow_create $block ${name}_$piece_index $row_site $from $y $orient HORIZONTAL $sites $step
            incr piece_index
        }
    }
    incr cut
}
puts "Floorplan: $cut rows cut around the macros and the keep-out"

# Check the macro placement: orientation, inside the core, on the grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach {name spot orientation pins} $plan(macros) {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        error "macro $name is [$inst getOrient], not $orientation"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Macros: [llength $boxes] placed inside the core, on grid and apart"

save_stage floorplan
