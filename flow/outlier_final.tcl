# Release 1.1: fillers, checks, the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set stage outlier/final
file mkdir $build/$stage
load_scenes outlier/route/persimmon -global_routing
set block [ord::get_db_block]
set db [ord::get_db]

# Boxes of the cells in the rows
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set rows [dict create]
foreach box $covered {
    dict lappend rows [lindex $box 1] $box
}

# Put back the fillers of 1.0.1 that no new cell covers, under their own names
set restored 0
set removed {}
set lifted [open $build/outlier/patch/fillers.tsv]
while {[gets $lifted line] >= 0} {
    lassign [split $line \t] name master x y orient
    set cell [$db findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
        foreach box [dict get $rows $y] {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x1 > $bx0} {
                set free 0
                break
            }
        }
    }
    if {!$free} {
        lappend removed [list $name $master]
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $lifted
puts "Final: $restored fillers of 1.0.1 put back, [llength $removed] covered by new cells"

# Fill the gaps left beside the new cells
filler_placement -prefix OUTLIER_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies

set listing [open $build/$stage/fillers_removed.tsv w]
foreach entry $removed {
    puts $listing "filler\t[lindex $entry 0]\t[lindex $entry 1]"
}
close $listing

# Check the routing against the rules with the fillers in place
detailed_route -check_only -output_drc $build/$stage/drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
puts "Final: $antennas antenna violations"
report_wire_length -summary > $build/$stage/wire_length.rpt

# Keep the keep-out box of 1.0.1 for the fill of the GDS
file copy -force $build/final/keepout.txt $build/$stage/keepout.txt

# Write the database and DEF before extraction, which drops the router's patches
save_stage $stage
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* persimmon_bond_pad} $build/$stage/$design.v

# Timing on extracted parasitics
extract_routed
report_scenes $stage
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $build/$stage/timing_extracted.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $build/$stage/hold_extracted.rpt
