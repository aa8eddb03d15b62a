# Clock tree: one tree through the group gates, divided clocks balanced against it

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# Largest skew that the tree builder may leave, routing reserve included
set tree_skew 0.2

# Divided registers are set level with the core registers that they exchange data with
set divided_lag 0.0
set balance_tolerance 0.05

# Load the placed design in capture mode
# In capture every register is clocked through a group gate, and the four test multiplexers
# pass the group clocks, so the tree builder balances all registers as one tree.
file mkdir $build/cts
read_views
read_fast_views
read_db $build/place/$design.odb
read_mode_constraints capture
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $plan(signal_layers) -clock $plan(signal_layers)
set block [ord::get_db_block]

# Find the dividers, the registers behind the divided clocks' multiplexers
set dividers {}
foreach {group name} $plan(domain_muxes) {
    set mux [$block findInst $name]
    set source [driver_of [$mux findITerm A0]]
    if {$source ne "NULL" && [[$source getMaster] isSequential]} {
        lappend dividers $name $source
    }
}
if {[llength $dividers] != 4} {
    error "expected two divided clocks behind the test multiplexers, found [expr {[llength $dividers] / 2}]"
}

# Move each divided clock's multiplexer beside its divider
# The placer put them next to the forwarded clock pads, which left a long divider output
# wire with a slow edge on the clock path.
foreach {name divider} $dividers {
    set mux [$block findInst $name]
    lassign [$divider getLocation] x y
    $mux setLocation [expr {$x + [[$divider getMaster] getWidth]}] $y
    $mux setOrient [$divider getOrient]
    puts "Clock: [$mux getName] moved beside [$divider getName]"
}
detailed_placement
foreach {name divider} $dividers {
    [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

# Aim the tree at the planned clock slew at the slow corner instead of the libraries' own
if {[info exists plan(clock_slew)]} {
    set_max_transition $plan(clock_slew) -clock_path [all_clocks]
}

# Build the tree from the clock pad, through the group gates and the test multiplexers
clock_tree_synthesis -sink_clustering_size $leaf_fanout -max_skew $tree_skew
report_cts -out_file $build/cts/tree.rpt
set ::clock_tree_built 1

# Functional constraints, read behind the tree
estimate_parasitics -placement
read_mode_constraints func

# Find the clock net at the group gates, the root of the core tree
# The dividers join it there rather than at the pad, whose output runs 800 um to the core centre.
set root_net NULL
foreach {group name} $plan(group_gates) {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$root_net eq "NULL" || [llength [$net getITerms]] < [llength [$root_net getITerms]]} {
        set root_net $net
    }
}

# Clock the dividers from the root
# The tree builder balanced the dividers as plain registers, which put the divided registers a
# whole divider and multiplexer delay behind the core registers. The shift phase counter stays
# in the tree at the core registers' latency.
foreach {name divider} $dividers {
    set clock_pin [$divider findITerm CLK]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $root_net
    remove_dangling_buffers $old_net
    puts "Clock: [$divider getName] clocked from [$root_net getName]"
}

# Delay each divider until its divided registers arrive just behind the core registers that
# they exchange data with
estimate_parasitics -placement
set chain 0
foreach {name divider} $dividers {
    set divided [clock_defined_at [get_pins $name/X]]
    set clock [get_name $divided]
    set divided_pins [all_registers -clock $divided -clock_pins]
    set core_pins [exchange_clock_pins clk $clock]
    set clock_pin [get_pins [$divider getName]/CLK]
    lassign [$divider getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]

    # Clock the divider from a net higher up the tree while its registers arrive after their partners
    # The delay buffers below can only make the divided registers later. Where the plan allows it,
    # the divider's clock pin climbs one tree buffer at a time, or past a pair of inverters where
    # the tree has them, and the buffers then set it back.
    if {[info exists plan(divider_lead_levels)]} {
        set levels 0
        while {$levels < $plan(divider_lead_levels)} {
            set core [mean_arrival $core_pins func_slow]
            set late [mean_arrival $divided_pins func_slow]
            set driver [driver_of [$divider findITerm CLK]]
            if {$late <= $core + $divided_lag || $driver eq "NULL"} {
                break
            }
            if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
                set driver [driver_of [$driver findITerm A]]
                if {$driver eq "NULL" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
                    break
                }
            } elseif {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            set upper [[$driver findITerm A] getNet]
            [$divider findITerm CLK] disconnect
            [$divider findITerm CLK] connect $upper
            estimate_parasitics -placement
            incr levels
            puts [format "Clock: %s registers at %.3f ns, their core partners at %.3f ns; %s clocked from %s" \
                $clock $late $core [$divider getName] [$upper getName]]
        }
    }

    set steps 0
    while 1 {
        set core [mean_arrival $core_pins func_slow]
        set late [mean_arrival $divided_pins func_slow]
        set gap [expr {$core + $divided_lag - $late}]
        if {$gap < $balance_tolerance} {
            break
        }
        if {[incr steps] > 40} {
            error "$clock stays $gap ns ahead of clk after 40 delay buffers"
        }
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin -location $location \
            -buffer_name divider_delay$chain -net_name divider_clock$chain
        incr chain
        estimate_parasitics -placement
    }
    puts [format "Clock: %s registers at %.3f ns, their %d core partners at %.3f ns, %d delay buffers" \
        $clock $late [llength $core_pins] $core $steps]
}

# Clock the SRAMs ahead of the registers where the plan asks for it
# An SRAM's read data reaches its read register through no logic, but the macro's clock to output
# takes most of a short period at the slow corner. Its clock pins then hang on a tree net up to
# the planned number of buffers above their leaf, behind a buffer of their own, and step back down
# until they arrive no earlier than the earliest register. A tree buffer moves them by about 0.2
# ns, so that level can leave them well behind the earliest register, which the SRAM reads pay in
# setup, and a weaker buffer of their own at the level above takes them nearer where it still
# opens in the window. The capture edge so stays aligned over registers and SRAMs.
if {[info exists plan(macro_clock_levels)]} {
    # Earliest early arrival over the core tree's registers, at the slow corner
    proc early_arrival {pin} {
        with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
        if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin] in func_slow"
        }
        return $early
    }
    set window_start ""
    # The test multiplexers are under case analysis, which all_registers does not apply, so a
    # register counts only where the core clocks reach it
    foreach pin [all_registers -clock [get_clocks {clk clk_div2 clk_div4}] -clock_pins] {
        if {[string match {u_core.u_clock_reset.clock_generation_*} [get_full_name $pin]]
            || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
            || ![llength [lsearch -all -inline -regexp [lmap clock [get_property $pin clocks] {get_name $clock}] {^clk(_div[24])?$}]]} {
            continue
        }
        set early [early_arrival $pin]
        if {$window_start eq "" || $early < $window_start} {
            set window_start $early
        }
    }
    puts [format "Clock: registers open their window at %.3f ns at the slow corner" $window_start]

    # Group the macros' clock pins by leaf, the BIST clocks with them, which the SRAMs' timing
    # views leave untimed
    set leaves {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                dict lappend leaves [list [[$iterm getNet] getName] [$inst getName]] $iterm
            }
        }
    }
    if {![dict size $leaves]} {
        error "the plan moves the SRAM clock pins, but no SRAM clock pin was found"
    }

    set lead 0
    foreach key [dict keys $leaves] {
        lassign $key leaf macro
        set iterms [dict get $leaves $key]

        # Nets from the leaf up through plain buffers
        set path [list [$block findNet $leaf]]
        while {[llength $path] <= $plan(macro_clock_levels)} {
            set driver [driver_of [lindex [[lindex $path end] getITerms] 0]]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                break
            }
            lappend path [[$driver findITerm A] getNet]
        }
        if {[llength $path] < 2} {
            error "no tree buffer above the clock pins of $macro"
        }

        # Hang the pins on the highest net behind a buffer of their own
        set pins {}
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect [lindex $path end]
            lappend pins [get_pins $macro/[[$iterm getMTerm] getName]]
        }
        set box [[lindex $iterms 0] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
            -buffer_name macro_clock$lead -net_name macro_clock$lead]
        set input [$block findITerm [get_full_name $buffer]/A]
        set timed [lindex [concat [get_pins -quiet $pins -filter "is_register_clock == 1"] $pins] 0]

        # Step down while the pins open before the registers' window
        set levels [expr {[llength $path] - 1}]
        while 1 {
            estimate_parasitics -placement
            set arrival [early_arrival $timed]
            if {$arrival >= $window_start || $levels == 1} {
                break
            }
            incr levels -1
            $input disconnect
            $input connect [lindex $path $levels]
        }

        # Take the level above behind a weaker buffer where that still opens in the window
        set cell sg13g2_buf_8
        if {$levels < [llength $path] - 1} {
            $input disconnect
            $input connect [lindex $path [expr {$levels + 1}]]
            foreach candidate {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
                replace_cell $buffer $candidate
                estimate_parasitics -placement
                set candidate_arrival [early_arrival $timed]
                if {$candidate_arrival >= $window_start} {
                    break
                }
            }
            if {$candidate_arrival >= $window_start} {
                incr levels
                set cell $candidate
                set arrival $candidate_arrival
            } else {
                replace_cell $buffer sg13g2_buf_8
                $input disconnect
                $input connect [lindex $path $levels]
                estimate_parasitics -placement
            }
        }
        remove_dangling_buffers [$block findNet $leaf]
        puts [format "Clock: %d clock pins of %s moved %d buffers up from %s behind %s, early at %.3f ns" \
            [llength $iterms] $macro $levels $leaf $cell $arrival]
        incr lead
    }
}

# Drive each forwarded clock pad from its multiplexer through repeaters of its own
# The board takes the forwarded outputs with no hold margin against these clocks, and the
# output pads pass a rising edge about 0.5 ns slower than a falling one at the fast corner, so
# the clock must not come from the end of a tree branch. Repeaters every 250 um keep its long
# way to the pad no slower than the tree's way to the data registers.
set repeater_pitch 250.0
foreach clock [all_clocks] {
    set port [get_property $clock sources]
    if {![get_property $port is_port] || [get_property $port direction] ne "output"} {
        continue
    }
    set pad [lindex [get_cells -of_objects [get_nets -of_objects $port]] 0]
    set pad_input [$block findITerm [get_full_name $pad]/c2p]
    set net [$pad_input getNet]
    while 1 {
        set driver [driver_of [lindex [$net getITerms] 0]]
        if {$driver eq "NULL" || ![string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    set old_net [$pad_input getNet]
    $pad_input disconnect
    $pad_input connect $net
    remove_dangling_buffers $old_net

    # Place the repeaters evenly from the pad back to the multiplexer
    set box [[$block findInst [get_full_name $pad]] getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lassign [[driver_of [lindex [$net getITerms] 0]] getLocation] mux_x mux_y
    set mux_x [expr {$mux_x / 1000.0}]
    set mux_y [expr {$mux_y / 1000.0}]
    set core [$block getCoreArea]
    set edge_x [expr {min(max($pad_x, [$core xMin] / 1000.0), [$core xMax] / 1000.0)}]
    set edge_y [expr {min(max($pad_y, [$core yMin] / 1000.0), [$core yMax] / 1000.0)}]
    set length [expr {abs($edge_x - $mux_x) + abs($edge_y - $mux_y)}]
    set count [expr {max(1, int(ceil($length / $repeater_pitch)))}]
    set load [get_pins [get_full_name $pad]/c2p]
    for {set step $count} {$step > 0} {incr step -1} {
        set share [expr {($step - 1.0) / $count}]
        set location [list [expr {$mux_x + $share * ($edge_x - $mux_x)}] [expr {$mux_y + $share * ($edge_y - $mux_y)}]]
        set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location $location \
            -buffer_name forward_[get_name $clock]_ -net_name forward_[get_name $clock]_]
        set load [get_pins [get_full_name $repeater]/A]
    }
    puts [format "Clock: %s driven from %s through %d repeaters over %.0f um" \
        [get_full_name $pad] [$net getName] $count $length]
}
estimate_parasitics -placement

# Legal sites for the moved and new clock cells
detailed_placement
check_placement
global_connect
check_supplies
write_db $build/cts/tree.odb
puts "Stage tree: written to $build/cts/tree.odb"
