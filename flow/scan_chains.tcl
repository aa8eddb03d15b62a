# Scan groups and chains, by location after a first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set scan_masters [dict values $plan(scan_cells)]

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Find the clock root of a clock pin, through buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {![[$driver getMaster] isBlock] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        return $driver
    }
    return NULL
}

# Centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of the domain multiplexers and of the group gates
set gate_group {}
foreach {group name} $plan(group_gates) {
    dict set gate_group $name $group
}
set mux_group {}
foreach {group name} $plan(domain_muxes) {
    dict set mux_group $name $group
}

# Sort each scan flop into a fixed group, or into a unit of the core domain
# A unit is a flop on the core clock itself, or a clock gate on it with all its flops. Each
# unit also lists the instances whose clock pin moves with it to another group gate.
set fixed [dict create 0 {} 1 {} 2 {} 3 {}]
set units [dict create]
set unit_clocks [dict create]
set place_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set source [clock_root [$inst findITerm CLK]]
    if {$source eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set unit $inst
    if {[[$source getMaster] getName] eq "sg13g2_slgcp_1" && ![dict exists $gate_group [$source getName]]} {
        set unit $source
        set source [clock_root [$source findITerm CLK]]
    }
    set root [$source getName]
    if {[dict exists $mux_group $root]} {
        set group [dict get $mux_group $root]
        dict lappend fixed $group $inst
        dict set place_of [$inst getName] [list fixed $group]
    } elseif {[dict exists $gate_group $root] && [dict get $gate_group $root] == 0} {
        dict lappend units [$unit getName] $inst
        dict set unit_clocks [$unit getName] [list [$unit getName]]
        dict set place_of [$inst getName] [list unit [$unit getName]]
    } else {
        error "scan flop [$inst getName] is clocked from $root, which is no domain of the plan"
    }
}

# Pair each synchronizer's stages: stage1 and stage2 of one wrapper instance and bit
# The names come from the sync_2ff and sync_reset wrappers; stage2's D must come from stage1's
# Q, so that a register that is only named like a stage is caught.
set stages [dict create]
foreach name [dict keys $place_of] {
    if {[regexp {^(.*)\.stage([12])((?:\\\[[0-9]+\\\])?)(?:\$.*)?$} $name -> wrapper stage bit]} {
        dict set stages "$wrapper$bit" $stage [$block findInst $name]
    }
}
set followers [dict create]
dict for {key pair} $stages {
    if {![dict exists $pair 1] || ![dict exists $pair 2]} {
        error "synchronizer $key has only one of its stages among the scan flops"
    }
    set first [dict get $pair 1]
    set second [dict get $pair 2]
    if {[net_driver [[$second findITerm D] getNet]] ne $first} {
        error "[$second getName] does not take its D from [$first getName]"
    }
    dict set followers [$first getName] $second
}

# Keep both stages of a synchronizer in one group: join their units
set joined 0
dict for {leader second} $followers {
    lassign [dict get $place_of $leader] kind target
    lassign [dict get $place_of [$second getName]] other_kind source
    if {$kind ne $other_kind || ($kind eq "fixed" && $target != $source)} {
        error "the stages of synchronizer $leader lie in different clock domains"
    }
    if {$kind eq "fixed" || $target eq $source} {
        continue
    }
    foreach inst [dict get $units $source] {
        dict lappend units $target $inst
        dict set place_of [$inst getName] [list unit $target]
    }
    dict lappend unit_clocks $target {*}[dict get $unit_clocks $source]
    dict unset units $source
    dict unset unit_clocks $source
    incr joined
}

# Targets: every group holds a quarter of the scan flops, within one
set total 0
dict for {group flops} $fixed {
    incr total [llength $flops]
}
dict for {name flops} $units {
    incr total [llength $flops]
}
set groups $plan(scan_groups)
set quota {}
for {set group 0} {$group < $groups} {incr group} {
    set target [expr {$total / $groups + ($group < $total % $groups ? 1 : 0)}]
    dict set quota $group [expr {$target - [llength [dict get $fixed $group]]}]
    if {[dict get $quota $group] < 0} {
        error "group $group holds more than a quarter of the scan flops in its own domain"
    }
}

# Sort the core units into tiles by their centre
set tiles $plan(scan_tiles)
set tile_width [expr {double($core_x1 - $core_x0) / $tiles}]
set tile_height [expr {double($core_y1 - $core_y0) / $tiles}]
set by_tile [dict create]
set tile_size [dict create]
dict for {name flops} $units {
    lassign [centre [$block findInst $name]] x y
    set column [expr {min($tiles - 1, max(0, int(($x - $core_x0) / $tile_width)))}]
    set row [expr {min($tiles - 1, max(0, int(($y - $core_y0) / $tile_height)))}]
    dict lappend by_tile "$column $row" [list $name [llength $flops]]
    dict incr tile_size "$column $row" [llength $flops]
}

# Give a unit to the group furthest below its share of the tile that still has room
proc choose_group {tile size} {
    global quota assigned tile_size groups total_quota
    set best -1
    set best_need -1e9
    for {set group 0} {$group < $groups} {incr group} {
        if {[dict get $quota $group] < $size} {
            continue
        }
        set share [expr {[dict get $tile_size $tile] * double([dict get $quota $group]) / $total_quota}]
        set need [expr {$share - [dict get $assigned "$tile $group"]}]
        if {$need > $best_need} {
            set best $group
            set best_need $need
        }
    }
    return $best
}

# Deal the units out to the groups tile by tile, largest units first
# Each pass of $passes takes all units, the gated ones or the single flops. It returns the size
# and name of a unit that found no room, or nothing once every unit has a group.
proc deal_units {passes} {
    global by_tile quota assigned unit_group groups
    set unit_group [dict create]
    foreach tile [dict keys $by_tile] {
        for {set group 0} {$group < $groups} {incr group} {
            dict set assigned "$tile $group" 0
        }
    }
    foreach pass $passes {
        set queue [dict create]
        dict for {tile entries} $by_tile {
            dict set queue $tile [lmap entry $entries {
                set single [expr {[lindex $entry 1] == 1}]
                if {($pass eq "gated" && $single) || ($pass eq "single" && !$single)} {
                    continue
                }
                set entry
            }]
        }
        set waiting 1
        while {$waiting} {
            set waiting 0
            dict for {tile entries} $queue {
                if {![llength $entries]} {
                    continue
                }
                set waiting 1
                lassign [lindex $entries 0] name size
                dict set queue $tile [lrange $entries 1 end]
                set group [choose_group $tile $size]
                if {$group < 0} {
                    return [list $size $name]
                }
                dict set unit_group $name $group
                dict incr quota $group [expr {-$size}]
                dict incr assigned "$tile $group" $size
            }
        }
    }
    return {}
}

set total_quota [tcl::mathop::+ {*}[dict values $quota]]
dict for {tile entries} $by_tile {
    dict set by_tile $tile [lsort -integer -decreasing -index 1 $entries]
}
set start_quota $quota
set failure [deal_units all]

# Deal again with the gated units ahead of the single flops where one pass leaves a unit without room
# The single flops then fill the quotas exactly, so the chains still balance.
if {[llength $failure]} {
    puts "Scan: no room for the [lindex $failure 0] flops behind [lindex $failure 1] in one pass, gated units dealt first"
    set quota $start_quota
    set failure [deal_units {gated single}]
}
if {[llength $failure]} {
    error "no group has room for the [lindex $failure 0] flops behind [lindex $failure 1]; the chains cannot balance"
}

# Move each unit's clock pin onto its group gate
set group_nets {}
foreach {group name} $plan(group_gates) {
    dict set group_nets $group [[[$block findInst $name] findITerm GCLK] getNet]
}
set moved 0
dict for {name group} $unit_group {
    if {$group == 0} {
        continue
    }
    foreach owner [dict get $unit_clocks $name] {
        set clock [[$block findInst $owner] findITerm CLK]
        $clock disconnect
        $clock connect [dict get $group_nets $group]
    }
    incr moved
}

# Members of each group
set members [dict create]
for {set group 0} {$group < $groups} {incr group} {
    dict set members $group [dict get $fixed $group]
}
dict for {name group} $unit_group {
    dict lappend members $group {*}[dict get $units $name]
}

# Order a group's flops in a U: up the west half, then down the east half, in bands
# A synchronizer's first stage is followed by its second, so no chain ends on it.
proc chain_order {flops} {
    global core_x0 core_x1 core_y0 dbu plan followers
    set middle [expr {($core_x0 + $core_x1) / 2}]
    set band [expr {$plan(scan_band) * $dbu}]
    set seconds [lmap second [dict values $followers] {$second getName}]
    set keyed {}
    foreach inst $flops {
        if {[$inst getName] in $seconds} {
            continue
        }
        lassign [centre $inst] x y
        set row [expr {int(($y - $core_y0) / $band)}]
        if {$x < $middle} {
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list 0 $row $key $inst]
        } else {
            set key [expr {$row % 2 ? $x : -$x}]
            lappend keyed [list 1 [expr {-$row}] $key $inst]
        }
    }
    set order {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
        set inst [lindex $entry 3]
        lappend order $inst
        if {[dict exists $followers [$inst getName]]} {
            lappend order [dict get $followers [$inst getName]]
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "a synchronizer's second stage is in another group than its first"
    }
    return $order
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Pad cell of a port
proc port_pad {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "the design has no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        return [$iterm getInst]
    }
    error "port $port reaches no pad"
}

# Test-mode net, which gates each chain's end at its scan_out pad
set test_mode_net [[[port_pad test_mode] findITerm p2c] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

# Stitch each chain from its scan_in pad to its scan_out pad
# An AND gate with test_mode ends each chain, so that in functional mode the scan outputs are
# constant and no functional path runs from the chains' last flops to the pads.
set report [open $build/global/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
set lengths {}
set ties {}
for {set group 0} {$group < $groups} {incr group} {
    set order [chain_order [dict get $members $group]]
    set pad_in [port_pad "scan_in\[$group\]"]
    set pad_out [port_pad "scan_out\[$group\]"]
    set previous [pin_net [$pad_in findITerm p2c] scan_chain${group}_in]
    set position 0
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [pin_net [$inst findITerm Q] scan_chain${group}_$position]
        puts $report "$group\t$position\t[$inst getName]"
        incr position
    }
    set out [$pad_out findITerm c2p]
    if {[$out getNet] ne "NULL"} {
        lappend ties [[$out getNet] getName]
        $out disconnect
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate$group]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    $out connect [pin_net [$gate findITerm X] scan_chain${group}_out]
    lassign [centre [lindex $order end]] gate_x gate_y
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    lappend lengths [llength $order]
}
close $report

# Remove the tie cells that drove the scan outputs, if nothing else uses them
foreach name $ties {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

# Report the spread of the groups over the tiles
set report [open $build/global/scan_groups.rpt w]
puts $report "tile(column,row) group0 group1 group2 group3 (core-domain flops)"
dict for {key count} $tile_size {
    set line "$key"
    for {set group 0} {$group < $groups} {incr group} {
        append line " [dict get $assigned "$key $group"]"
    }
    puts $report $line
}
for {set group 0} {$group < $groups} {incr group} {
    puts $report "chain $group: [lindex $lengths $group] flops, [llength [dict get $fixed $group]] from its own domain"
}
close $report

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "Scan: chains of $lengths flops; $moved core units moved to groups 1 to 3;\
    [dict size $followers] synchronizers kept whole, $joined of them by joining two units"
if {$spread > $plan(scan_balance)} {
    error "the chains differ by $spread flops, more than $plan(scan_balance)"
}
