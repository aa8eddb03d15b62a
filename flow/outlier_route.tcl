# Release 1.1: detailed routing of the changed nets, and hold on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set stage outlier/route
file mkdir $build/$stage
load_scenes outlier/patch/persimmon -global_routing
set block [ord::get_db_block]

# Wire the nets that the patch left with global routes only
detailed_route -output_drc $build/$stage/drc_first.rpt -verbose 1

# Hold slack that extraction must leave at every corner, as in the hold stage of 1.0.1
# The added sinks and the new wiring of their clock leaves delay those leaves by a few
# picoseconds, which takes about 10 ps of hold from the registers on them. A larger margin
# would buffer about a thousand frozen paths for that.
set outlier_hold_margin 0.06

# Time the routed wires as extracted
extract_routed
report_scenes $stage
file rename -force $build/$stage/scenes.rpt $build/$stage/scenes_before.rpt

# Add hold cells where extraction leaves less than the margin, moving no cell
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -hold -hold_margin $outlier_hold_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves
set added {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus [dict get $placed [$inst getName]]
    }
}
check_placement
global_connect

# Route the nets of the hold cells again
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "Route: [llength $added] hold cells added, [dict size $touched] nets routed again"
if {[llength $added]} {
    detailed_route -output_drc $build/$stage/drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
puts "Route: $antennas antenna violations after detailed routing"

set listing [open $build/$stage/hold_cells.tsv w]
foreach inst $added {
    puts $listing "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $listing

check_supplies
extract_routed
report_scenes $stage
save_stage $stage
