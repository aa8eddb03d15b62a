# Release 1.1: changed cones into the routed 1.0.1 layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set stage outlier/patch
file mkdir $build/$stage
load_scenes final/persimmon -global_routing
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $build/$stage/cones.tcl

# Remember every start cell and its place, and keep repair off them
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Lift the fillers, keeping their places
# Those that no new cell covers are put back under their own names.
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "Patch: [llength $fillers] fillers lifted"
global_route -start_incremental

# Find the net of a cone reference, making it where needed
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}
proc cone_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "cone source $name is not in the layout"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "outlier_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
                $iterm connect $net
            }
        }
        default {
            error "cone reference $reference is neither a new net nor a cell pin"
        }
    }
    touch $net
    return $net
}

# Build the copied cone cells
set added {}
foreach {name master connections} $cone_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
    lappend added $inst
}
puts "Patch: [llength $added] cone cells added"

# Build the added registers as scan flops, on the reset and scan enable of a frozen twin
set added_flops {}
foreach {name master connections twin} $added_registers {
    set scan_master [dict get $plan(scan_cells) $master]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [cone_net $reference]
    }
    set twin_inst [$block findInst $twin]
    foreach pin {RESET_B SCE} {
        set net [[$twin_inst findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
    lappend added_flops $inst
}
puts "Patch: [llength $added_flops] scan flops added"

# Move the changed registers' data pins onto their new cones
set loosened {}
foreach {name pin reference} $rewired_pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "changed register $name is not in the layout"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [cone_net $reference]
    if {$old_net ne "NULL"} {
        touch $old_net
        lappend loosened [$old_net getName]
    }
}
puts "Patch: [expr {[llength $rewired_pins] / 3}] register pins moved to new cones"

# Remove the cells that drive nothing now, back through their inputs
set removed {}
while {[llength $loosened]} {
    set net [$block findNet [lindex $loosened 0]]
    set loosened [lrange $loosened 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "NULL"} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || ![$master isCore] || [regexp {^sg13g2_(s?df|dl|slgcp)} [$master getName]]} {
        continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs
        }
    }
    if {$outputs} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL"} {
            lappend loosened [$input getName]
            touch $input
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
puts "Patch: [llength $removed] cells of the old cones removed"

# Place each new cell at the centre of the cells that it connects to
# Cells that connect only to other new cells take their neighbours' places over a few rounds.
set is_added [dict create]
foreach inst $added {
    dict set is_added [$inst getName] 1
}
proc pin_centres {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$cell getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}
proc spread {cells} {
    for {set round 0} {$round < 8} {incr round} {
        foreach inst $cells {
            set points [pin_centres $inst]
            if {![llength $points]} {
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
            $inst setPlacementStatus PLACED
        }
    }
}
spread $added
foreach inst $added {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "new cell [$inst getName] has no placed neighbour"
    }
}

# Find the group and gating of a clock net, through the tree's buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return $driver
    }
    return NULL
}
set gate_group [dict create]
foreach {group name} $plan(group_gates) {
    dict set gate_group $name $group
}
set leaves [dict create 0 {} 1 {} 2 {} 3 {}]
set group_flops [dict create 0 {} 1 {} 2 {} 3 {}]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set source [clock_source $net]
    if {$source eq "NULL" || ![dict exists $gate_group [$source getName]]} {
        continue
    }
    set group [dict get $gate_group [$source getName]]
    set sinks 0
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
            if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] in [dict values $plan(scan_cells)]} {
                lappend flops [$iterm getInst]
            }
        }
    }
    if {[llength $flops]} {
        dict lappend leaves $group [list $net $sinks]
        dict lappend group_flops $group {*}$flops
    }
}
dict for {group list} $leaves {
    puts "Patch: group $group has [llength $list] ungated leaf nets and [llength [dict get $group_flops $group]] flops on them"
}

# Follow a scan flop's output to the next scan input of its chain, through hold cells
proc next_scan_pin {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return NULL
}

# Distance between two instances' origins, in database units
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Centre of the sinks of a clock leaf, in database units
proc sink_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Give the added flops to the groups in turn, one at a time from south-west to north-east
# Each group gains a quarter of them, within one, so the chains keep the plan's balance. A flop
# takes the ungated leaf of its group, with room for a sink under the fanout limit of 8, whose
# sinks lie nearest, and moves among those sinks. The leaves lie about 120 um apart, so a flop
# left at its logic would hang a long wire on the leaf and break the clock slew limit.
set order [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {($ax + $ay) - ($bx + $by)}
}}} $added_flops]
set counts [dict create 0 0 1 0 2 0 3 0]
set assigned {}
set turn 0
foreach inst $order {
    set group [expr {$turn % $plan(scan_groups)}]
    incr turn
    set best {}
    foreach entry [dict get $leaves $group] {
        lassign $entry net sinks
        if {$sinks >= 8} {
            continue
        }
        lassign [sink_centre $net] cx cy
        lassign [$inst getLocation] fx fy
        set gap [expr {abs($cx - $fx) + abs($cy - $fy)}]
        if {![llength $best] || $gap < [lindex $best 0]} {
            set best [list $gap $net $cx $cy]
        }
    }
    if {![llength $best]} {
        error "no ungated leaf of group $group with room is left for [$inst getName]"
    }
    lassign $best gap net cx cy
    $inst setLocation $cx $cy
    [$inst findITerm CLK] connect $net
    touch $net
    set list [dict get $leaves $group]
    set index [lsearch -index 0 $list $net]
    lset list $index 1 [expr {[lindex $list $index 1] + 1}]
    dict set leaves $group $list
    dict incr counts $group
    lappend assigned [list $inst $group]
    puts [format "Patch: %s in group %d, leaf %s, moved %.1f um to its sinks" [$inst getName] $group [$net getName] [expr {double($gap) / $dbu}]]
}
puts "Patch: added flops per group [dict values $counts]"

# Legalize the new cells with every start cell locked, then give the start cells their status back
proc legalize_new_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {600 200}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [dict get $start_cells $name]
        }
    }
}
legalize_new_cells

# Stitch each added flop into its group's chain behind the nearest chain flop
set stitched {}
foreach entry $assigned {
    lassign $entry inst group
    set best {}
    foreach flop [dict get $group_flops $group] {
        set gap [distance $inst $flop]
        if {[llength $best] && $gap >= [lindex $best 0]} {
            continue
        }
        set next [next_scan_pin $flop]
        if {$next ne "NULL"} {
            set best [list $gap $flop $next]
        }
    }
    if {![llength $best]} {
        error "no chain flop of group $group for [$inst getName]"
    }
    lassign $best gap flop next
    set chain_net [$next getNet]
    $next disconnect
    [$inst findITerm SCD] connect $chain_net
    $next connect [[$inst findITerm Q] getNet]
    touch $chain_net
    touch [[$inst findITerm Q] getNet]
    dict lappend group_flops $group $inst
    lappend stitched [$inst getName] [$flop getName]
    puts [format "Patch: %s stitched behind %s" [$inst getName] [$flop getName]]
}

# Write the chains of 1.0.1 with the added flops in their places
set chains [dict create]
set listing [open $build/global/scan_chains.tsv]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $listing
foreach {name flop} $stitched {
    dict for {chain names} $chains {
        set index [lsearch -exact $names $flop]
        if {$index >= 0} {
            dict set chains $chain [linsert $names [expr {$index + 1}] $name]
            break
        }
    }
    if {$index < 0} {
        error "chain flop $flop is not in the chain list of 1.0.1"
    }
}
set listing [open $build/$stage/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $listing "$chain\t$position\t$name"
        incr position
    }
    puts "Patch: chain $chain holds [llength $names] flops"
}
close $listing

# Hold the chains to their planned lengths
# The 53 added flops go to the groups in turn from group 0, so 14, 13, 13 and 13 join the four
# chains of 1,341 flops.
set planned_lengths {0 1355 1 1354 2 1354 3 1354}
dict for {chain names} $chains {
    if {[llength $names] != [dict get $planned_lengths $chain]} {
        error "chain $chain holds [llength $names] flops, not [dict get $planned_lengths $chain]"
    }
}

# Route the touched nets globally, so that repair sees their wires
proc reroute_touched {} {
    global block touched
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset touched $name
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
reroute_touched
global_route -end_incremental
global_route -start_incremental

# Repair the new and touched nets: drive, then setup, then hold in every mode
# Start cells and untouched nets are held, so that repair works only on the change; the start
# cells are also locked, since repair legalizes its buffers by pushing unlocked neighbours. The
# margins keep the new paths clear of the worst functional slack of 1.0.1, which is 0.42 ns
# setup at this stage and 0.107 ns hold at sign-off.
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
# Long new nets are driven hard, because the estimate behind global routing read 1.5 ns less
# than the sign-off's extraction on a 290 um net from a nand3_1 at a 1.3 ns slew. The limit
# holds in this session only, on the new and touched nets.
estimate_parasitics -global_routing
set_max_transition 0.75 [current_design]
repair_design
repair_timing -setup -setup_margin 0.55 -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin 0.12 -skip_pin_swap -skip_gate_cloning -skip_cell_moves
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
    }
}

# Legalize the repair cells
legalize_new_cells
check_placement
global_connect

# Route the touched nets again
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
        }
    }
}
reroute_touched
global_route -end_incremental
puts "Patch: [llength $added] cells added in all, [dict size $touched] nets to route again"

# Write the lists of the change and the lifted fillers
set listing [open $build/$stage/change.tsv w]
foreach inst $added {
    puts $listing "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $listing "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
foreach entry $assigned {
    puts $listing "group\t[[lindex $entry 0] getName]\t[lindex $entry 1]"
}
close $listing
set listing [open $build/$stage/fillers.tsv w]
foreach filler $fillers {
    puts $listing [join $filler \t]
}
close $listing
set listing [open $build/$stage/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $listing $name
    }
}
close $listing

check_supplies
estimate_parasitics -global_routing
report_scenes $stage
save_stage $stage
