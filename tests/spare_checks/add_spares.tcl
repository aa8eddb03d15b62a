# Spare clusters on a layout of the flow, for the checks' own tests

# Layout, its chain list and the output folder
foreach name {SPARE_DEF SPARE_CHAINS SPARE_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set def_file $::env(SPARE_DEF)
set chain_file $::env(SPARE_CHAINS)
set out_dir $::env(SPARE_OUT)
set grid [expr {[info exists ::env(SPARE_GRID)] ? $::env(SPARE_GRID) : 3}]
set bond_pad_lef [expr {[info exists ::env(BOND_PAD_LEF)] ? $::env(BOND_PAD_LEF) : ""}]
foreach file [list $def_file $chain_file] {
    if {![file exists $file]} {
        error "$file does not exist"
    }
}
file mkdir $out_dir

# Read the layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
if {$bond_pad_lef ne ""} {
    read_lef $bond_pad_lef
}
read_def $def_file
puts "Spares: layout $def_file"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# Cells of one cluster, as the tapeout base places them
# Thirty inputs are held low, so four tielo cells keep every tie net within the fanout limit of 8.
set cluster_cells {
    inv0    sg13g2_inv_1
    inv1    sg13g2_inv_1
    nand0   sg13g2_nand2_1
    nand1   sg13g2_nand2_1
    nor0    sg13g2_nor2_1
    nor1    sg13g2_nor2_1
    aoi     sg13g2_a21oi_1
    oai     sg13g2_o21ai_1
    mux     sg13g2_mux2_1
    xor     sg13g2_xor2_1
    delay   sg13g2_dlygate4sd3_1
    flop0   sg13g2_sdfrbpq_1
    flop1   sg13g2_sdfrbpq_1
    diode0  sg13g2_antennanp
    diode1  sg13g2_antennanp
    tielo0  sg13g2_tielo
    tielo1  sg13g2_tielo
    tielo2  sg13g2_tielo
    tielo3  sg13g2_tielo
    tiehi0  sg13g2_tiehi
}
set tie_fanout 8

# Map the taken spans of every row
# Fill cells count as free space and are removed where a spare lands on them.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_extents [dict create]
foreach row $rows {
    lassign [$row getOrigin] x y
    dict lappend row_extents $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] [$row getOrient]]
}
set row_ys [dict keys $row_extents]
set taken [dict create]
set fillers [dict create]
proc take {x0 y0 x1 y1} {
    global row_ys row_height taken
    foreach y $row_ys {
        if {$y < $y1 && $y + $row_height > $y0} {
            dict lappend taken $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } elseif {[$master isCore]} {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            dict lappend fillers [$box yMin] $inst
        } else {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Place one cell at the free row spot nearest a target point
proc place_near {inst target_x target_y} {
    global row_extents row_ys taken site_width
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y [lsort -integer -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}
    }} $target_y] $row_ys] {
        if {$best ne "" && abs($y - $target_y) >= [lindex $best 0]} {
            break
        }
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        foreach extent [dict get $row_extents $y] {
            lassign $extent row_x0 row_x1 orient
            set start $row_x0
            foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
                lassign $span x0 x1
                set end [expr {min($x0, $row_x1)}]
                set low [expr {$row_x0 + (($start - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                set high [expr {$row_x0 + (($end - $width - $row_x0) / $site_width) * $site_width}]
                if {$high >= $low} {
                    set want [expr {$row_x0 + (($target_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
                    set x [expr {max($low, min($high, $want))}]
                    set distance [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $x $y $orient]
                    }
                }
                set start [expr {max($start, $x1)}]
            }
        }
    }
    if {$best eq ""} {
        error "no free row spot for [$inst getName]"
    }
    lassign $best distance x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend taken $y [list $x [expr {$x + $width}]]
}

# Connect a pin to a net, dropping its old net
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Create the clusters at the centres of a grid over the core
set clusters {}
set spare_insts {}
for {set row 0} {$row < $grid} {incr row} {
    for {set column 0} {$column < $grid} {incr column} {
        set cluster [format "c%02d" [expr {[llength $clusters] + 1}]]
        set target_x [expr {[$core xMin] + ((2 * $column + 1) * [$core dx]) / (2 * $grid)}]
        set target_y [expr {[$core yMin] + ((2 * $row + 1) * [$core dy]) / (2 * $grid)}]
        set lows {}
        foreach {cell master_name} $cluster_cells {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$cell]
            place_near $inst $target_x $target_y
            lappend spare_insts $inst
            foreach iterm [$inst getITerms] {
                switch [[$iterm getMTerm] getSigType] {
                    POWER {$iterm connect $vdd}
                    GROUND {$iterm connect $vss}
                }
            }
            if {[string match tie* $cell]} {
                set net [odb::dbNet_create $block spare_${cluster}_[string map {tielo low tiehi high} $cell]]
                [$inst findITerm [expr {$master_name eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] connect $net
                set tie($cell) $net
            } elseif {$master_name ne "sg13g2_antennanp"} {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        lappend lows [list $inst [$mterm getName]]
                    }
                }
            }
        }

        # Tie the flops' resets high and every other input low, eight to a tie cell
        set index 0
        foreach pair $lows {
            lassign $pair inst pin
            if {$pin eq "RESET_B"} {
                join_pin $inst $pin $tie(tiehi0)
                continue
            }
            set net $tie(tielo[expr {$index / $tie_fanout}])
            join_pin $inst $pin $net
            incr index
        }
        lappend clusters $cluster
        set flop [$block findInst spare_${cluster}_flop0]
        puts [format "Spares: cluster %s of %d cells at (%.1f, %.1f) um, %d inputs held low" $cluster \
            [expr {[llength $cluster_cells] / 2}] [expr {[lindex [$flop getLocation] 0] / double($dbu)}] \
            [expr {[lindex [$flop getLocation] 1] / double($dbu)}] $index]
    }
}

# Remove the fill cells under the spares
set removed 0
foreach inst $spare_insts {
    set box [$inst getBBox]
    if {![dict exists $fillers [$box yMin]]} {
        continue
    }
    set kept {}
    foreach filler [dict get $fillers [$box yMin]] {
        set other [$filler getBBox]
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} {
            odb::dbInst_destroy $filler
            incr removed
        } else {
            lappend kept $filler
        }
    }
    dict set fillers [$box yMin] $kept
}
puts "Spares: [llength $spare_insts] cells in [llength $clusters] clusters, $removed fill cells removed under them"

# Write one variant of the layout: DEF, netlist and chain list
set physical_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_*}
if {$bond_pad_lef ne ""} {
    lappend physical_cells persimmon_bond_pad
}
proc write_variant {name chains} {
    global out_dir physical_cells
    write_def $out_dir/$name.def
    write_verilog -remove_cells $physical_cells $out_dir/$name.v
    set handle [open $out_dir/${name}_chains.tsv w]
    puts $handle [join {chain position instance} "\t"]
    foreach chain [lsort -integer [dict keys $chains]] {
        set position 0
        foreach instance [dict get $chains $chain] {
            puts $handle [join [list $chain $position $instance] "\t"]
            incr position
        }
    }
    close $handle
    puts "Spares: wrote $out_dir/$name.def, $name.v and ${name}_chains.tsv"
}

# Read the chain list of the layout
set chains [dict create]
set handle [open $chain_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] chain position instance
    dict lappend chains $chain $instance
}
close $handle
set chain_of [dict create]
dict for {chain members} $chains {
    set position 0
    foreach instance $members {
        dict set chain_of $instance [list $chain $position]
        incr position
    }
}
write_variant spare $chains

# Find the clock leaves of groups 2 and 3: nets on flop clock pins that reach a group gate
# through tree buffers alone
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc leaf_group {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {u_clock_reset\.u_group_gate(\d)\.u_gate$} [$inst getName] -> group]} {
            return $group
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set group [leaf_group $net]
    if {$group in {2 3}} {
        dict set leaves [$net getName] [list $net $group [expr {[llength [$net getITerms]] - 1}]]
    }
}
if {![dict size $leaves]} {
    error "no ungated clock leaf of group 2 or 3"
}

# Take leaves under the fanout limit where the layout has a tree, else the smallest
set fewest [tcl::mathfunc::min {*}[lmap {name leaf} $leaves {lindex $leaf 2}]]
set limit [expr {max(8, $fewest + 1)}]

# Choose the spare flop, leaf and chain neighbour nearest one another
# The neighbour is a sink of the leaf and in its group's chain, and not a synchronizer's first
# stage, whose second stage must follow it at once.
set best ""
dict for {name leaf} $leaves {
    lassign $leaf net group sinks
    if {$sinks >= $limit} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set instance [$inst getName]
        if {[$iterm isOutputSignal] || ![dict exists $chain_of $instance]} {
            continue
        }
        lassign [dict get $chain_of $instance] chain position
        if {$chain != $group || [regexp {\.stage1} $instance] || $position + 1 >= [llength [dict get $chains $chain]]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach cluster $clusters {
            set spare [$block findInst spare_${cluster}_flop0]
            lassign [$spare getLocation] spare_x spare_y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $spare $net $group $sinks $inst $chain $position]
            }
        }
    }
}
if {$best eq ""} {
    error "no leaf of group 2 or 3 with fewer than $limit sinks has a chain flop"
}
lassign $best distance spare leaf group sinks previous chain position
set following [$block findInst [lindex [dict get $chains $chain] [expr {$position + 1}]]]
if {$following eq "NULL"} {
    error "chain $chain position [expr {$position + 1}] names no instance of the layout"
}
puts [format "Spares: %s joins leaf %s of group %d (%d sinks) %.1f um from %s, chain %d position %d" \
    [$spare getName] [$leaf getName] $group $sinks [expr {$distance / double($dbu)}] [$previous getName] $chain \
    $position]

# Drop the wires of every net that changes, so that extraction leaves them unrouted rather than
# reading a wire that misses the new pins
set touched [list $leaf [[$previous findITerm RESET_B] getNet] [[$previous findITerm SCE] getNet] \
    [[$following findITerm SCD] getNet]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Join the clock, reset and scan enable, and leave the chain as it is
join_pin $spare CLK $leaf
join_pin $spare RESET_B [[$previous findITerm RESET_B] getNet]
join_pin $spare SCE [[$previous findITerm SCE] getNet]
write_variant loose $chains

# Stitch the flop into the chain behind the neighbour
set scan_net [[$following findITerm SCD] getNet]
join_pin $spare SCD $scan_net
set output [odb::dbNet_create $block [$spare getName]_scan]
join_pin $spare Q $output
join_pin $following SCD $output
set members [dict get $chains $chain]
dict set chains $chain [linsert $members [expr {$position + 1}] [$spare getName]]
write_variant joined $chains

# Stitch the cluster's second flop behind the first with its clock still tied, a fault that the
# checks must report
set idle [$block findInst [string map {flop0 flop1} [$spare getName]]]
set idle_output [odb::dbNet_create $block [$idle getName]_scan]
join_pin $idle SCD $output
join_pin $idle Q $idle_output
join_pin $following SCD $idle_output
set members [dict get $chains $chain]
dict set chains $chain [linsert $members [expr {$position + 2}] [$idle getName]]
write_variant tied $chains

# Record the join for the checks that follow
set handle [open $out_dir/joined.txt w]
puts $handle "# Written by tests/spare_checks/add_spares.tcl from $def_file"
puts $handle "flop [$spare getName]"
puts $handle "leaf [$leaf getName]"
puts $handle "group $group"
puts $handle "sinks $sinks"
puts $handle "chain $chain"
puts $handle "after [$previous getName]"
puts $handle "before [$following getName]"
puts $handle "position [expr {$position + 1}]"
close $handle
puts "Spares: joined flop recorded in $out_dir/joined.txt"
