# Hold repair on the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

file mkdir $build/eco
load_scenes route/persimmon -global_routing
set block [ord::get_db_block]

# Hold slack that the extracted layout keeps at every corner
# The estimate behind routing read up to 90 ps more hold than extraction at the SRAM inputs,
# so the last misses are mended here on extracted wires. At 0.04 ns the sign-off read +0.070 ns at
# an SRAM address pin at the fast corner, 18 ps above this stage's own figure; 0.06 ns keeps it
# above the +0.075 ns of release 1.0.
set eco_hold_margin 0.06

# Time the routed wires as extracted
extract_routed
report_scenes eco
file rename -force $build/eco/scenes.rpt $build/eco/scenes_before.rpt

# Remember the routed cells and nets
set placed {}
set masters {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair setup on the extracted wires where the plan keeps a margin
# The resized cells are legalized and their nets routed again with the added ones.
global_route -start_incremental
set resized {}
if {[info exists plan(eco_setup_margin)]} {
    repair_timing -setup -setup_margin $plan(eco_setup_margin) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            dict set resized $name $inst
        }
    }
    puts "Eco: [dict size $resized] cells resized for setup"
}

# Add hold cells where extraction leaves less than the margin
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves

# Legalize the new and resized cells only
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
        lappend added $inst
    } elseif {![dict exists $resized [$inst getName]]} {
        $inst setPlacementStatus LOCKED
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

# Route the nets of the new and resized cells again
set touched {}
foreach inst [concat $added [dict values $resized]] {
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
puts "Eco: [llength $added] hold cells added, [dict size $touched] nets routed again"
detailed_route -output_drc $build/eco/drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/eco/antenna.rpt]
puts "Eco: $antennas antenna violations after detailed routing"

check_supplies
extract_routed
report_scenes eco
save_stage eco
