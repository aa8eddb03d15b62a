# Release 1.4.1: the layer register from spare cells

source [file join [file dirname [info script]] metal_common.tcl]

file mkdir $metal/eco
read_metal_layout $::env(METAL_BASE).def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limits of the search, distances in um
# The 1.1 ECO broke the clock slew limit with flops about 120 um from their leaf, and a spare flop
# cannot move, so only a leaf within half that distance is taken.
set leaf_reach 60.0
set leaf_groups {2 3}
set fanout_limit 8

# Nets whose pins change
# Their wires are taken off here and routed again by the next stage.
set changed [dict create]
proc touch {net} {
    global changed
    if {$net ne "NULL"} {
        dict set changed [$net getName] $net
    }
}

# Move a pin to another net
proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Pin location of an instance terminal, in database units
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Manhattan distance between two points, in um
proc distance {a b} {
    global dbu
    lassign $a ax ay
    lassign $b bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

# Find the driver and the loads of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Tell buffers and delay cells, which pass a signal unchanged
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# Tell a net with wire above the layers that the change routes on
# Every net that the change touches is routed again below Metal5, so a net with wire on Metal5
# would change that mask, which the ECO holds.
set top_level [[[$block getTech] findLayer [lindex [split $metal_layers -] end]] getRoutingLevel]
proc held_wiring {net} {
    global top_level
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                return 1
            }
        }
    }
    return 0
}

# Index the registers by their RTL names, without the escapes and the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfr* [[$inst getMaster] getName]]} {
        regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
        dict set registers $name $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name in the layout"
    }
    return [dict get $registers $name]
}

# Find the layer bit of every queue entry
# The queue holds eight 8-bit indices, flattened, and bit 7 of each is the layer.
set index_pins {}
for {set entry 0} {$entry < 8} {incr entry} {
    lappend index_pins [[register "u_core.u_wsg.queue\[[expr {8 * $entry + 7}]\]"] findITerm D]
}

# Find the net that feeds them, behind its buffers
set index_net ""
foreach pin $index_pins {
    set net [$pin getNet]
    while {[set source [driver_of $net]] ne "NULL" && [is_buffer [$source getInst]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {$index_net eq ""} {
        set index_net $net
    } elseif {$net ne $index_net} {
        error "the queue's layer bits are fed from [$index_net getName] and [$net getName]"
    }
}

# Check that the net carries CTRL.layer[0] itself, through buffers and inverter pairs
set layer_q [[register "u_core.u_spi_regs.layer\[0\]"] findITerm Q]
set net $index_net
set inversions 0
while {$net ne [$layer_q getNet]} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
        error "[$index_net getName] does not lead back to CTRL.layer\[0\]"
    }
    set inst [$source getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        incr inversions
    } elseif {![is_buffer $inst]} {
        error "[$index_net getName] is driven through [$inst getName], not from CTRL.layer\[0\]"
    }
    set net [[$inst findITerm A] getNet]
}
if {$inversions % 2} {
    error "[$index_net getName] carries CTRL.layer\[0\] inverted"
}
puts "Eco: layer net of the write path [$index_net getName], $inversions inverters behind CTRL.layer\[0\]"

# Sort the index net's loads: those that lead only to the queue's layer bits move to the register
# Other loads of CTRL.layer, such as the edge monitor's, stay where they are.
# Each load's ends are the pins that it reaches through buffers.
proc reaches {iterm} {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return [list $iterm]
    }
    set reached {}
    foreach load [loads_of [[$inst findITerm X] getNet]] {
        lappend reached {*}[reaches $load]
    }
    return $reached
}
set moved_loads {}
set reached {}
set kept 0
foreach load [loads_of $index_net] {
    set ends [reaches $load]
    set others 0
    foreach end $ends {
        if {$end ni $index_pins} {
            incr others
        }
    }
    if {$others || ![llength $ends]} {
        incr kept
        continue
    }
    lappend moved_loads $load
    lappend reached {*}$ends
}
if {[llength [lsort -unique $reached]] != [llength $index_pins]} {
    error "the loads that move reach [llength [lsort -unique $reached]] of [llength $index_pins] layer bits"
}
puts "Eco: [llength $moved_loads] loads of [$index_net getName] move to the register, $kept stay"

# Registers of the load condition
set level_gate_q [[register u_core.u_wsg.level_gate] findITerm Q]
set delay_gate_q [[register "u_core.u_wsg.delay_gate\[1\]"] findITerm Q]

# Find the spare clusters in the table channel, between the two table macros
set tables {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x64* [[$inst getMaster] getName]]} {
        lappend tables [$inst getBBox]
    }
}
if {[llength $tables] != 2} {
    error "found [llength $tables] table macros, not 2"
}
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $tables] lower upper
set channel [list [expr {max([$lower xMin], [$upper xMin])}] [$lower yMax] \
    [expr {min([$lower xMax], [$upper xMax])}] [$upper yMin]]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_mux$} [$inst getName] -> cluster]} {
        continue
    }
    lassign [pin_point [$inst findITerm X]] x y
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend clusters $cluster
    }
}
if {![llength $clusters]} {
    error "no spare cluster lies in the table channel"
}

# Take the channel cluster nearest to the cells that the change joins
# The measure is the sum of the distances from the cluster's centre to the moved loads and the two
# registers of the load condition.
set sites [concat [lmap load $moved_loads {pin_point $load}] [list [pin_point $level_gate_q] [pin_point $delay_gate_q]]]
proc cluster_centre {cluster} {
    global block
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match spare_${cluster}_* [$inst getName]]} {
            set box [$inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set best {}
foreach cluster [lsort $clusters] {
    set centre [cluster_centre $cluster]
    set sum 0.0
    foreach site $sites {
        set sum [expr {$sum + [distance $centre $site]}]
    }
    puts [format "Eco: channel cluster %s, %.0f um to the %d sites in all" $cluster $sum [llength $sites]]
    if {![llength $best] || $sum < [lindex $best 0]} {
        set best [list $sum $cluster $centre]
    }
}
lassign $best sum cluster centre

# Report its distance to the centre of the moved loads and to each register
set x 0
set y 0
foreach load $moved_loads {
    lassign [pin_point $load] load_x load_y
    incr x $load_x
    incr y $load_y
}
set load_centre [list [expr {$x / [llength $moved_loads]}] [expr {$y / [llength $moved_loads]}]]
puts [format "Eco: cluster %s taken, %.0f um from the centre of the moved loads, %.0f um from level_gate, %.0f um from delay_gate\[1\]" \
    $cluster [distance $centre $load_centre] [distance $centre [pin_point $level_gate_q]] [distance $centre [pin_point $delay_gate_q]]]

# Take the cells of that cluster
proc spare {name} {
    global block cluster
    set inst [$block findInst spare_${cluster}_$name]
    if {$inst eq "NULL"} {
        error "cluster $cluster has no cell $name"
    }
    return $inst
}
set inverter [spare inv0]
set nor [spare nor0]
set mux [spare mux]
set flop [spare flop0]

# Build the load condition, level_gate and not delay_gate[1]
set level_gate_n [odb::dbNet_create $block u_core.u_wsg.level_gate_n]
set layer_load [odb::dbNet_create $block u_core.u_wsg.layer_load]
reconnect [$inverter findITerm A] [$level_gate_q getNet]
reconnect [$inverter findITerm Y] $level_gate_n
reconnect [$nor findITerm A] $level_gate_n
reconnect [$nor findITerm B] [$delay_gate_q getNet]
reconnect [$nor findITerm Y] $layer_load

# Hold the layer in the flop through the multiplexer, and feed the queue from it
set layer_next [odb::dbNet_create $block u_core.u_wsg.layer_next]
set layer_held [odb::dbNet_create $block u_core.u_wsg.layer_held]
reconnect [$mux findITerm S] $layer_load
reconnect [$mux findITerm A0] $layer_held
reconnect [$mux findITerm A1] $index_net
reconnect [$mux findITerm X] $layer_next
reconnect [$flop findITerm D] $layer_next
reconnect [$flop findITerm Q] $layer_held
foreach load $moved_loads {
    reconnect $load $layer_held
}
puts "Eco: [$flop getName] holds the layer, loaded through [$mux getName] by [$nor getName] and [$inverter getName]"

# Group of a clock net, and whether a functional clock gate lies above it
set group_gates [dict create]
foreach {group name} $plan(group_gates) {
    dict set group_gates $name $group
}
proc clock_group {net} {
    global group_gates
    set gated 0
    while {[set source [driver_of $net]] ne "NULL"} {
        set inst [$source getInst]
        if {[dict exists $group_gates [$inst getName]]} {
            return [list [dict get $group_gates [$inst getName]] $gated]
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list none $gated]
}

# Find the clock leaf: a net of a tree buffer that clocks registers only, of group 2 or 3, with no
# functional gate above it, under the fanout limit and nearest to the flop's clock pin
set clock_pin [pin_point [$flop findITerm CLK]]
set best {}
foreach net [$block getNets] {
    set source [driver_of $net]
    if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        continue
    }
    set sinks [loads_of $net]
    if {![llength $sinks] || [llength $sinks] >= $fanout_limit} {
        continue
    }
    set gap [distance $clock_pin [pin_point $source]]
    set registers_only 1
    foreach sink $sinks {
        if {[[$sink getMTerm] getName] ne "CLK" || ![string match sg13g2_sdfr* [[[$sink getInst] getMaster] getName]]} {
            set registers_only 0
        }
        set gap [expr {min($gap, [distance $clock_pin [pin_point $sink]])}]
    }
    if {!$registers_only || $gap > $leaf_reach || ([llength $best] && $gap >= [lindex $best 0])} {
        continue
    }
    lassign [clock_group $net] group gated
    if {$group ni $leaf_groups || $gated} {
        continue
    }
    if {[held_wiring $net]} {
        puts [format "Eco: clock leaf %s passed over, %.1f um away, for its wire on Metal5" [$net getName] $gap]
        continue
    }
    set best [list $gap $net $group [llength $sinks]]
}
if {![llength $best]} {
    error "no ungated leaf of group [join $leaf_groups { or }] with room lies within $leaf_reach um of [$flop getName]"
}
lassign $best gap leaf group sinks
reconnect [$flop findITerm CLK] $leaf
puts [format "Eco: clock leaf %s of group %d, %d sinks before, %.1f um from the flop's clock pin" [$leaf getName] $group $sinks $gap]

# Join the reset of the write path: the reset net of the nearest register of the unit with room
# on it, checked against the root of level_gate's own reset
proc reset_root {net} {
    while {[set source [driver_of $net]] ne "NULL" && [is_buffer [$source getInst]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    return $net
}
set unit_reset [reset_root [[[register u_core.u_wsg.level_gate] findITerm RESET_B] getNet]]
set reset_pin [pin_point [$flop findITerm RESET_B]]
set best {}
dict for {name inst} $registers {
    if {![string match u_core.u_wsg.* $name]} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    set net [$pin getNet]
    set gap [distance $reset_pin [pin_point $pin]]
    if {[llength [loads_of $net]] >= $fanout_limit || ([llength $best] && $gap >= [lindex $best 0])} {
        continue
    }
    if {[reset_root $net] ne $unit_reset || [held_wiring $net]} {
        continue
    }
    set best [list $gap $net $name]
}
if {![llength $best]} {
    error "no reset net of the write path below Metal5 has room for [$flop getName]"
}
lassign $best gap reset_net neighbour
reconnect [$flop findITerm RESET_B] $reset_net
puts [format "Eco: reset %s of %s, %.1f um away" [$reset_net getName] $neighbour $gap]

# Read the chains of 1.4
set chains [dict create]
set listing [open $::env(METAL_BASE_CHAINS)]
gets $listing
while {[gets $listing line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chains $chain $name
}
close $listing

# Find the chain neighbours: the pair of the leaf's group between which the flop adds least wire
set scan_in [pin_point [$flop findITerm SCD]]
set scan_out [pin_point [$flop findITerm Q]]
set names [dict get $chains $group]
set best {}
for {set index 0} {$index < [llength $names] - 1} {incr index} {
    set before [$block findInst [lindex $names $index]]
    set after [$block findInst [lindex $names $index+1]]
    if {$before eq "NULL" || $after eq "NULL"} {
        error "chain $group names [lindex $names $index] or [lindex $names $index+1], which the layout lacks"
    }
    set from [pin_point [$before findITerm Q]]
    set to [pin_point [$after findITerm SCD]]
    set added [expr {[distance $from $scan_in] + [distance $scan_out $to] - [distance $from $to]}]
    if {([llength $best] && $added >= [lindex $best 0]) || [held_wiring [[$after findITerm SCD] getNet]]} {
        continue
    }
    set best [list $added $index $before $after]
}
lassign $best added index before after

# Check that the pair is joined in the layout, through hold cells at most
set chain_pin [$after findITerm SCD]
set chain_net [$chain_pin getNet]
set net $chain_net
while {[set source [driver_of $net]] ne "NULL" && [is_buffer [$source getInst]]} {
    set net [[[$source getInst] findITerm A] getNet]
}
if {$net ne [[$before findITerm Q] getNet]} {
    error "[$after getName] takes its scan input from [$net getName], not from [$before getName]"
}

# Stitch the flop between them, on the scan enable net of one of them
set enable_net ""
foreach neighbour [list $after $before] {
    set net [[$neighbour findITerm SCE] getNet]
    if {[llength [loads_of $net]] < $fanout_limit && ![held_wiring $net]} {
        set enable_net $net
        break
    }
}
if {$enable_net eq ""} {
    error "the scan enable nets of [$before getName] and [$after getName] are full or reach Metal5"
}
reconnect [$flop findITerm SCD] $chain_net
reconnect $chain_pin $layer_held
reconnect [$flop findITerm SCE] $enable_net
dict set chains $group [linsert $names [expr {$index + 1}] [$flop getName]]
puts [format "Eco: stitched into chain %d between %s and %s, %.1f um of added wire, scan enable %s" \
    $group [$before getName] [$after getName] $added [$enable_net getName]]

# Hold the chains to a balance of one flop
set lengths [lmap {chain names} $chains {llength $names}]
if {[::tcl::mathfunc::max {*}$lengths] - [::tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains of [join $lengths {, }] flops are not balanced within one"
}
puts "Eco: chains of [join $lengths {, }] flops"

# Check the fanout and the base wiring of every changed net
# The nets that the change must take, such as level_gate's, cannot be passed over.
dict for {name net} $changed {
    set count [llength [loads_of $net]]
    if {$count > $fanout_limit} {
        error "net $name drives $count loads, more than $fanout_limit"
    }
    if {[held_wiring $net]} {
        error "net $name has wire on Metal5, which routing it again below Metal5 would change"
    }
}

# Write the chains with the flop in its place
set listing [open $metal/eco/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $listing "$chain\t$position\t$name"
        incr position
    }
}
close $listing

# Write the sites that the timing step reads
set listing [open $metal/eco/sites.tsv w]
puts $listing "# Generated by flow/metal_eco.tcl"
puts $listing "role\tname"
foreach {role name} [list cluster $cluster flop [$flop getName] leaf [$leaf getName] group $group reset [$reset_net getName] \
        scan_enable [$enable_net getName] scan_before [$before getName] scan_after [$after getName] layer_net [$index_net getName]] {
    puts $listing "$role\t$name"
}
close $listing

# Take the changed nets' wires off and write the patched layout
set listing [open $metal/eco/changed_nets.txt w]
puts $listing "# Generated by flow/metal_eco.tcl"
foreach name [lsort [dict keys $changed]] {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $listing $name
}
close $listing
write_def $metal/eco/persimmon.def
puts "Eco: [dict size $changed] changed nets, written to $metal/eco/changed_nets.txt"
