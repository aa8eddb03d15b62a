# Filler cells, routing checks, the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

file mkdir $build/final
load_scenes eco/persimmon -global_routing
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Move the signal terminals from TopMetal2 down to Metal5 on the same bond-side pad pin
# Signals route on Metal1 to Metal5, terminals included; each pad pin has that rectangle on
# every layer from Metal2 to TopMetal2.
set top_signal [$tech findLayer $plan(top_signal_layer)]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set rects {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $rects]} {
            continue
        }
        odb::dbBPin_destroy $bpin
        set lower [odb::dbBPin_create $bterm]
        foreach rect $rects {
            odb::dbBox_create $lower $top_signal {*}$rect
        }
        $lower setPlacementStatus FIRM
        incr moved
    }
}
puts "Final: $moved signal terminals moved to $plan(top_signal_layer)"

# Supply terminals on the bond side of every supply pad
# The supply nets enter the chip there; the sign-off judges the grid and its drop from them.
set top_layer [$tech findLayer TopMetal2]
set terminals 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_IOPad(IO)?V(dd|ss)$} [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $top_layer || [$box yMin] != 0} {
                    continue
                }
                set bterm [$block findBTerm [$net getName]]
                if {$bterm eq "NULL"} {
                    set bterm [odb::dbBTerm_create $net [$net getName]]
                    $bterm setSigType [$net getSigType]
                    $bterm setIoType INOUT
                    $bterm setSpecial
                }
                set rect [$box getBox]
                [$inst getTransform] apply $rect
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $top_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
                $bpin setPlacementStatus FIRM
                incr terminals
            }
        }
    }
}
puts "Final: $terminals supply terminals on the supply pads"

# Place the project's bond pad on the bond side of every pad cell
# It stands 5 um in along the pad and 70 um out from its outer edge, on the pad's own net; its
# TopMetal2 meets the pad cell's TopMetal2 band along that edge.
# The placement also puts a terminal on each signal pad's bond pad, above the signal layers, so
# only the terminals that stood before are kept.
read_lef $::env(BOND_PAD_LEF)
set terminal_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        dict set terminal_pins $bpin 1
    }
}
place_bondpad -bond persimmon_bond_pad u_pad_* -offset {5.0 -70.0}
set removed 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {![dict exists $terminal_pins $bpin]} {
            odb::dbBPin_destroy $bpin
            incr removed
        }
    }
}
puts "Final: $removed terminals of the bond pads removed"
set bond_pads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "persimmon_bond_pad"} {
        incr bond_pads
    }
}
if {$bond_pads != 80} {
    error "$bond_pads bond pads placed, not 80"
}
puts "Final: $bond_pads bond pads placed"

# Fill the gaps in the rows with the kit's plain filler cells
# Decap cells are left out: their Metal1 breaks the kit's rule M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies

# Check the routing against the rules with the fillers in place
detailed_route -check_only -output_drc $build/final/drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/final/antenna.rpt]
puts "Final: $antennas antenna violations"
report_wire_length -summary > $build/final/wire_length.rpt

# Write the keep-out box for the fill of the GDS, in um
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [open $build/final/keepout.txt w]
puts $keepout [format "%.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMin]) / $dbu + $plan(keepout)}] [expr {double([$core yMin]) / $dbu + $plan(keepout)}]]
close $keepout

# Write the database and DEF before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* persimmon_bond_pad} $build/final/$design.v

# Timing on extracted parasitics
extract_routed
report_scenes final
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $build/final/timing_extracted.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $build/final/hold_extracted.rpt
