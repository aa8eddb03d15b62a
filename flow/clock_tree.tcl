# Clock tree edits shared by the clock tree stages

# Sinks under one leaf buffer: the kit's fanout limit of 8 holds on clock nets too
set leaf_fanout 8

# Find the instance that drives a pin's net
proc driver_of {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# Remove tree buffers that drive nothing, up towards the root
proc remove_dangling_buffers {net} {
    while {$net ne "NULL"} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
            return
        }
        if {![[$driver getMaster] isCore] || [llength [$driver getITerms]] > 4} {
            return
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        puts "Clock: removed [$driver getName], which drove nothing left"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Mean clock arrival over a list of register clock pins at one scene, midway between early
# and late
proc mean_arrival {pins scene} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        if {![regexp {\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin] in $scene"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers on each side of the paths between two clocks
proc exchange_clock_pins {first second} {
    set pins {}
    foreach {from to} [list $first $second $second $first] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay max -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
        foreach path $paths {
            set end [get_cells -of_objects [$path pin]]
            set start [get_cells -of_objects [$path startpoint]]
            foreach cell [list $start $end] {
                if {[get_property $cell is_macro]} {
                    continue
                }
                foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
                    dict set pins [get_full_name $pin] $pin
                }
            }
        }
    }
    return [dict values $pins]
}

# Find the clock that is defined on a pin
proc clock_defined_at {pin} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [get_full_name $pin]} {
                return $clock
            }
        }
    }
    error "no clock is defined on [get_full_name $pin]"
}

# Let one buffer drive an SRAM's clock pins where its leaves' buffers meet on a tree net over the
# fanout limit
# The grade's clock tree stage hangs each leaf of an SRAM behind a buffer of its own, so two leaves
# that climb to one net add two loads. This runs after the tree's repair, so that the merge leaves
# the built tree as it is.
proc merge_macro_clock_buffers {block limit} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match macro_clock* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set macro ""
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set macro [[$iterm getInst] getName]
            }
        }
        dict lappend groups "[$input getName] $macro" $inst
    }
    dict for {key buffers} $groups {
        lassign $key net_name macro
        set net [$block findNet $net_name]
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
        if {[llength $buffers] < 2 || $loads <= $limit} {
            continue
        }
        set kept_net [[[lindex $buffers 0] findITerm X] getNet]
        foreach buffer [lrange $buffers 1 end] {
            set output [[$buffer findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $kept_net
                }
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
        puts [format "Clock: one buffer drives the clock pins of %s on %s, %d loads" $macro $net_name $loads]
        if {$loads > $limit} {
            error "$net_name drives $loads loads with the SRAM pins on it, more than $limit"
        }
    }
}
