# Floorplan and scan check of the placed design

# Layout and plan, by default the placed design and the flow's settings
set plan_file [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "flow/plan.tcl"}]
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/place/persimmon.def"}]
source $plan_file
if {[info exists ::env(FLOW_GRADE_PLAN)]} {
    foreach release_plan $::env(FLOW_GRADE_PLAN) {
        source $release_plan
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Findings, printed as they come
set failures {}
proc fail {check text} {
    global failures
    lappend failures "$check: $text"
    puts "FAIL $check: $text"
}
proc pass {check text} {
    puts "ok   $check: $text"
}

# Read the kit's views and the layout
if {![file exists $def_file]} {
    puts "FAIL layout: $def_file does not exist"
    exit 1
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $def_file
puts "Checking $def_file against $plan_file"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
# Units and boxes
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Utilization: standard cells and macros over the core less the keep-out
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set usable [expr {[um [$core dx]] * [um [$core dy]] - $plan(keepout) ** 2}]
set utilization [expr {($cells + $macros) / $usable}]
set text [format "%.1f%% of the core less the keep-out (plan %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $plan(utilization)}] [expr {100 * $plan(utilization_limit)}]]
if {$utilization < $plan(utilization) - 0.005 || $utilization > $plan(utilization_limit)} {
    fail utilization $text
} else {
    pass utilization $text
}

# Keep-out: a placement blockage, Metal1 to Metal4 obstructed, no cell and no wire of those layers
set x0 [$core xMin]
set y0 [$core yMin]
set x1 [expr {$x0 + round($plan(keepout) * $dbu)}]
set y1 [expr {$y0 + round($plan(keepout) * $dbu)}]
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set covered 1
    }
}
if {!$covered} {
    fail keepout "no placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend obstructed [$layer getName]
    }
}
foreach layer $plan(keepout_layers) {
    if {$layer ni $obstructed} {
        fail keepout "$layer is not obstructed over the keep-out"
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders [$inst getName]
    }
}
if {[llength $intruders]} {
    fail keepout "[llength $intruders] cells lie in the keep-out, such as [lindex $intruders 0]"
}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach layer $layers {
                if {$layer ne "NULL" && [$layer getName] in $plan(keepout_layers) && [overlaps $shape $x0 $y0 $x1 $y1]} {
                    incr wires
                }
            }
        }
    }
}
if {$wires} {
    fail keepout "$wires supply shapes on Metal1 to Metal4 lie in the keep-out"
}
if {$covered && [llength $obstructed] >= [llength $plan(keepout_layers)] && ![llength $intruders] && !$wires} {
    pass keepout [format "%.0f um square at the core's south-west corner, free of cells and of %s" \
        $plan(keepout) [join $plan(keepout_layers) ", "]]
}

# Pads: twenty a side, and each port's pad on its side
proc side_of {box} {
    global die
    set left [expr {[$box xMin] - [$die xMin]}]
    set right [expr {[$die xMax] - [$box xMax]}]
    set bottom [expr {[$box yMin] - [$die yMin]}]
    set top [expr {[$die yMax] - [$box yMax]}]
    set nearest [tcl::mathfunc::min $left $right $bottom $top]
    return [dict get [list $left west $right east $bottom south $top north] $nearest]
}
foreach side {north east south west} {
    set count($side) 0
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        incr count([side_of [$inst getBBox]])
    }
}
set pads_ok 1
foreach side {north east south west} {
    if {$count($side) != $plan(pads_per_side)} {
        fail pads "$count($side) pads on the $side side, not $plan(pads_per_side)"
        set pads_ok 0
    }
}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {side patterns} $plan(side_ports) {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set wanted $side
            }
        }
    }
    set pads [lmap iterm [$net getITerms] {$iterm getInst}]
    if {$wanted eq "" || [llength $pads] != 1} {
        fail pads "port $port has [llength $pads] pads and the plan gives it [expr {$wanted eq {} ? {no side} : $wanted}]"
        set pads_ok 0
        continue
    }
    set side [side_of [[lindex $pads 0] getBBox]]
    if {$side ne $wanted} {
        fail pads "port $port has its pad on the $side side, not the $wanted side"
        set pads_ok 0
    }
}
if {$pads_ok} {
    pass pads "$plan(pads_per_side) pads a side, every port on its planned side"
}

# Supply pads: every core supply pad joined to its rail of the core ring by metal no narrower
# than the ring
# From the shapes of the pad's pin, the net's wires and vias in front of the pad are followed to
# a ring shape. The joined width is the width along the pad edge of the wires that meet the pin
# and lead to the ring.

# Compare boxes given as {x0 y0 x1 y1}, touching or overlapping
proc shapes_touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc shapes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Collect the wires and vias of each core rail: layers, box, and whether it is the ring
set supply_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set net_shapes [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set shapes {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                set ring [expr {[$shape getWireShapeType] eq "RING"}]
                lappend shapes [list $layers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $ring]
            }
        }
    }
    dict set net_shapes $net_name $shapes
}

# Follow each pad's pin to the ring
set supply_count 0
set loose {}
set narrow {}
set least_width ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply_pins $master]} {
        continue
    }
    incr supply_count
    set iterm [$inst findITerm [dict get $supply_pins $master]]
    set net_name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    if {$net_name ni {VDD VSS}} {
        fail supply_pads "[$inst getName] has its [dict get $supply_pins $master] pin on no core supply net"
        continue
    }

    # Window from the pad to the core edge in front of it
    set box [$inst getBBox]
    set side [side_of $box]
    set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    switch $side {
        north {lset window 1 [$core yMax]}
        south {lset window 3 [$core yMin]}
        east {lset window 0 [$core xMax]}
        west {lset window 2 [$core xMin]}
    }
    set along [expr {$side in {north south} ? 0 : 1}]
    set nodes {}
    foreach shape [dict get $net_shapes $net_name] {
        if {[shapes_touch [lindex $shape 1] $window]} {
            lappend nodes $shape
        }
    }

    # Start from the wires and vias on the pin, and spread over touching shapes of a layer
    set pins {}
    foreach entry [$iterm getGeometries] {
        set rect [lindex $entry end]
        lappend pins [list [[lindex $entry 0] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    set seeds {}
    for {set index 0} {$index < [llength $nodes]} {incr index} {
        lassign [lindex $nodes $index] layers shape_box
        foreach pin $pins {
            lassign $pin pin_layer pin_box
            if {$pin_layer in $layers && [shapes_overlap $shape_box $pin_box]} {
                lappend seeds [list $index $pin_box]
                break
            }
        }
    }
    set joined_spans {}
    foreach seed $seeds {
        lassign $seed start pin_box
        set visited [list $start]
        set queue [list $start]
        set at_ring 0
        while {[llength $queue] && !$at_ring} {
            set current [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lassign [lindex $nodes $current] layers shape_box ring
            if {$ring} {
                set at_ring 1
                set ring_width [expr {min([lindex $shape_box 2] - [lindex $shape_box 0], [lindex $shape_box 3] - [lindex $shape_box 1])}]
                break
            }
            for {set index 0} {$index < [llength $nodes]} {incr index} {
                if {$index in $visited} {
                    continue
                }
                lassign [lindex $nodes $index] other_layers other_box
                set shared 0
                foreach layer $layers {
                    if {$layer in $other_layers} {
                        set shared 1
                    }
                }
                if {$shared && [shapes_touch $shape_box $other_box]} {
                    lappend visited $index
                    lappend queue $index
                }
            }
        }
        if {$at_ring} {
            set shape_box [lindex $nodes $start 1]
            set from [expr {max([lindex $shape_box $along], [lindex $pin_box $along])}]
            set to [expr {min([lindex $shape_box [expr {$along + 2}]], [lindex $pin_box [expr {$along + 2}]])}]
            lappend joined_spans [list $from $to]
        }
    }

    # Add up the joined width along the pad edge, overlaps counted once
    set width 0
    set reach ""
    foreach span [lsort -integer -index 0 $joined_spans] {
        lassign $span from to
        if {$reach ne "" && $from < $reach} {
            set from $reach
        }
        if {$to > $from} {
            incr width [expr {$to - $from}]
            set reach $to
        }
    }
    if {![llength $joined_spans]} {
        lappend loose [$inst getName]
    } elseif {$width < $ring_width} {
        lappend narrow [format "%s (%.1f um)" [$inst getName] [um $width]]
    }
    if {[llength $joined_spans] && ($least_width eq "" || $width < $least_width)} {
        set least_width $width
    }
}
if {$supply_count != 10} {
    fail supply_pads "$supply_count core supply pads, not ten"
}
if {[llength $loose]} {
    fail supply_pads "[llength $loose] core supply pads are not joined to their ring: [join $loose {, }]"
}
if {[llength $narrow]} {
    fail supply_pads "[llength $narrow] core supply pads are joined by less than the ring's width: [join $narrow {, }]"
}
if {$supply_count == 10 && ![llength $loose] && ![llength $narrow]} {
    pass supply_pads [format "all 10 core supply pads joined to their ring, %.1f um of strap at the least" [um $least_width]]
}

# Macros: orientation, and the edge that their pins face
set macros_ok 1
foreach {name spot orientation facing} $plan(macros) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail macros "$name is missing"
        set macros_ok 0
        continue
    }
    if {[$inst getOrient] ne $orientation} {
        fail macros "$name is [$inst getOrient], not $orientation"
        set macros_ok 0
    }
    set box [$inst getBBox]
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach entry [$iterm getGeometries] {
            set shape [lindex $entry end]
            set sum [expr {$sum + ([$shape yMin] + [$shape yMax]) / 2.0}]
            incr pins
        }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {$pins && $sum / $pins < $middle ? "down" : "up"}]
    if {$side ne $facing} {
        fail macros "$name has its pins facing $side, not $facing"
        set macros_ok 0
    }
    if {($side eq "down" && [$box yMin] <= [$core yMin]) || ($side eq "up" && [$box yMax] >= [$core yMax])} {
        fail macros "$name faces its pins to the core edge"
        set macros_ok 0
    }
}
if {$macros_ok} {
    pass macros "[expr {[llength $plan(macros)] / 4}] macros in their orientations, pins facing their channels"
}

# Scan: one chain per group from its scan_in pad to its scan_out pad, balanced
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc pad_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        return NULL
    }
    set iterms [[$bterm getNet] getITerms]
    return [expr {[llength $iterms] ? [[lindex $iterms 0] getInst] : "NULL"}]
}
set scan_masters [dict values $plan(scan_cells)]
set test_mode_net [[[pad_of test_mode] findITerm p2c] getNet]
proc carries_test_mode {net} {
    global test_mode_net
    while {$net ne "NULL" && $net ne $test_mode_net} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net ne "NULL"}]
}

# Count the scan flops, leaving out spare flops whose clock pin is tied off
# A spare flop whose clock joins a tree is counted like any other and must sit in a chain.
proc tied_off {net} {
    if {$net eq "NULL"} {
        return 1
    }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}
set scan_flops {}
set idle_spares [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[string match spare_* [$inst getName]] && [tied_off [[$inst findITerm CLK] getNet]]} {
        dict set idle_spares [$inst getName] 1
    } else {
        lappend scan_flops $inst
    }
}
set scanned [llength $scan_flops]
puts "     scan: $scanned scan flops counted, [dict size $idle_spares] spare flops with a tied clock left out"
set lengths {}
set seen 0
for {set group 0} {$group < $plan(scan_groups)} {incr group} {
    set pad_in [pad_of "scan_in\[$group\]"]
    set pad_out [pad_of "scan_out\[$group\]"]
    if {$pad_in eq "NULL" || $pad_out eq "NULL"} {
        fail scan "chain $group has no scan pads"
        continue
    }
    # Walk back from the scan_out pad through scan data pins, buffers and inverter pairs
    set length 0
    set inverted 0
    set members($group) {}
    set net [[$pad_out findITerm c2p] getNet]
    set reached 0
    while {$net ne "NULL" && $length <= $scanned} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $pad_in} {
            set reached [expr {!$inverted}]
            break
        }
        if {$master in $scan_masters} {
            if {$inverted} {
                break
            }
            incr length
            lappend members($group) $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            set inverted [expr {$inverted ^ ($kind eq "inv")}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_and2_* $master] && [carries_test_mode [[$inst findITerm B] getNet]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    if {!$reached} {
        fail scan "chain $group does not run from its scan_in pad to its scan_out pad"
    }
    set idle_members [lmap inst $members($group) {
        expr {[dict exists $idle_spares [$inst getName]] ? [$inst getName] : [continue]}
    }]
    if {[llength $idle_members]} {
        fail scan "chain $group holds [llength $idle_members] spare flops with a tied clock, such as [lindex $idle_members 0]"
    }
    lappend lengths $length
    incr seen $length
}
if {[llength $lengths] == $plan(scan_groups)} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $plan(scan_balance)} {
        fail scan "chains of $lengths flops differ by $spread, more than $plan(scan_balance)"
    } elseif {$seen != $scanned} {
        set chained [dict create]
        foreach group [array names members] {
            foreach inst $members($group) {
                dict set chained [$inst getName] 1
            }
        }
        set outside [lmap inst $scan_flops {expr {[dict exists $chained [$inst getName]] ? [continue] : [$inst getName]}}]
        set text "the chains hold $seen of $scanned scan flops"
        if {[llength $outside]} {
            append text ", missing [llength $outside] such as [lindex $outside 0]"
        }
        fail scan $text
    } else {
        pass scan "$plan(scan_groups) chains of $lengths flops, every scan flop in one,\
            [dict size $idle_spares] unused spare flops left out"
    }
}

# Synchronizers: each one's stage 1 followed at once by its stage 2 in one chain
# Stages are the stage1 and stage2 registers of one synchronizer wrapper instance and bit, and
# stage 2 must take its D from stage 1.
set position [dict create]
for {set group 0} {$group < $plan(scan_groups)} {incr group} {
    if {![info exists members($group)]} {
        continue
    }
    set length [llength $members($group)]
    for {set index 0} {$index < $length} {incr index} {
        dict set position [[lindex $members($group) $index] getName] [list $group [expr {$length - 1 - $index}]]
    }
}
set stages [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[regexp {^(.*)\.stage([12])((?:\\\[[0-9]+\\\])?)(?:\$.*)?$} [$inst getName] -> wrapper stage bit]} {
        dict set stages "$wrapper$bit" $stage $inst
    }
}
set broken {}
dict for {key pair} $stages {
    if {![dict exists $pair 1] || ![dict exists $pair 2]} {
        lappend broken "$key (one stage only)"
        continue
    }
    set first [dict get $pair 1]
    set second [dict get $pair 2]
    set source [driver_of [[$second findITerm D] getNet]]
    while {$source ne "NULL" && [regexp {^sg13g2_buf} [[[$source getInst] getMaster] getName]]} {
        set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || [$source getInst] ne $first} {
        lappend broken "$key (stage 2 does not take its D from stage 1)"
        continue
    }
    if {![dict exists $position [$first getName]] || ![dict exists $position [$second getName]]} {
        lappend broken "$key (not in a chain)"
        continue
    }
    lassign [dict get $position [$first getName]] first_chain first_place
    lassign [dict get $position [$second getName]] second_chain second_place
    if {$first_chain != $second_chain} {
        lappend broken "$key (stage 1 in chain $first_chain, stage 2 in chain $second_chain)"
    } elseif {$second_place != $first_place + 1} {
        lappend broken "$key (stage 1 at $first_place, stage 2 at $second_place of chain $first_chain)"
    }
}
if {![dict size $stages]} {
    fail synchronizers "no synchronizer stages found among the scan flops"
} elseif {[llength $broken]} {
    fail synchronizers "[llength $broken] of [dict size $stages] synchronizers break the stage order, such as [join [lrange $broken 0 2] {; }]"
} else {
    pass synchronizers "[dict size $stages] synchronizers, each stage 1 followed at once by its stage 2 in one chain"
}

# Scan groups: each chain's flops on its group clock, and every tile of the core holding all groups
proc group_of {iterm} {
    global plan
    set gates [lreverse $plan(group_gates)]
    set muxes [lreverse $plan(domain_muxes)]
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $gates $name]} {
            return [dict get $gates $name]
        }
        if {[dict exists $muxes $name]} {
            return [dict get $muxes $name]
        }
        if {[regexp {^sg13g2_(buf_|slgcp_1)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
            continue
        }
        return $name
    }
    return none
}
set tiles $plan(scan_tiles)
set stray {}
set tile_groups [dict create]
for {set group 0} {$group < $plan(scan_groups)} {incr group} {
    if {![info exists members($group)]} {
        continue
    }
    foreach inst $members($group) {
        set clock [group_of [$inst findITerm CLK]]
        if {$clock ne $group} {
            lappend stray "[$inst getName] (clocked from $clock)"
        }
        set box [$inst getBBox]
        set column [expr {min($tiles - 1, ([$box xMin] - [$core xMin]) * $tiles / [$core dx])}]
        set row [expr {min($tiles - 1, ([$box yMin] - [$core yMin]) * $tiles / [$core dy])}]
        dict set tile_groups "$column $row" $group 1
    }
}
set thin {}
dict for {tile present} $tile_groups {
    if {[dict size $present] < $plan(scan_groups)} {
        lappend thin $tile
    }
}
if {[llength $stray]} {
    fail groups "[llength $stray] chain flops are not on their group clock, such as [lindex $stray 0]"
} elseif {[llength $thin]} {
    fail groups "tiles [join $thin {, }] lack some scan groups"
} else {
    pass groups "every chain on its group clock, all groups in each of [dict size $tile_groups] tiles"
}

# Routing layers: signals on Metal1 to Metal5, and no signal wire above the top layer
set layers [split $plan(signal_layers) -]
set tech [ord::get_db_tech]
set bottom [[$tech findLayer [lindex $layers 0]] getRoutingLevel]
set top [[$tech findLayer [lindex $layers 1]] getRoutingLevel]
set ceiling [[$tech findLayer $plan(top_signal_layer)] getRoutingLevel]
set floor [[$tech findLayer Metal1] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $ceiling} {
            incr high
        }
    }
}
if {$bottom < $floor || $top != $ceiling} {
    fail layers "the flow routes signals on $plan(signal_layers), not within Metal1 to $plan(top_signal_layer)"
} elseif {$high} {
    fail layers "$high signal wire shapes lie above $plan(top_signal_layer)"
} else {
    pass layers "signals on $plan(signal_layers), none above $plan(top_signal_layer)"
}

if {[llength $failures]} {
    puts "Floorplan check FAILED: [llength $failures] findings"
    exit 1
}
puts "Floorplan check passed"
