# Clock arrivals on the routed layout

# Environment: CLOCK_DEF (routed DEF), CLOCK_CORNER (slow, typ or fast), CLOCK_MODE (constraints),
# CLOCK_RCX_RULES (extraction rules of the corner), CLOCK_ARRIVALS (output list), BOND_PAD_LEF
# (abstract of the bond pad)
foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_MODE CLOCK_RCX_RULES CLOCK_ARRIVALS BOND_PAD_LEF} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set def_file $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set rules_file $::env(CLOCK_RCX_RULES)
set output_file $::env(CLOCK_ARRIVALS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set bond_pad_lef $::env(BOND_PAD_LEF)
foreach file [list $def_file $rules_file $bond_pad_lef $::env(FLOW_CONSTRAINTS)/$mode.sdc] {
    if {![file exists $file]} {
        error "$file does not exist"
    }
}

# Timing views by corner
set views(slow) {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
}
set views(typ) {
    sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
}
set views(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
}
if {![info exists views($corner)]} {
    error "corner $corner is not slow, typ or fast"
}

# Read the layout and the corner's timing views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach lef {
    sg13g2_stdcell/lef/sg13g2_stdcell.lef
    sg13g2_io/lef/sg13g2_io.lef
    sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
} {
    read_lef $kit/$lef
}
read_lef $bond_pad_lef
foreach lib $views($corner) {
    read_liberty $kit/$lib
}
read_def $def_file
puts "Clocks: layout $def_file, mode $mode, $corner corner"

# Extract the routed wires with the corner's rules
# The SPEF is read back so that every net carries the extracted values, as in the flow's timing.
set spef_file [file rootname $output_file].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
read_spef $spef_file
puts "Clocks: extracted with $rules_file"

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]

# Write the early and late rising arrival of each pin, with its clock's ideal edge
# Every row names the leaf driver and the pin's place, so that a spread can be traced to its branch.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set arrival_file [open $output_file w]
puts $arrival_file [join {corner group clock edge_ns period_ns early_ns late_ns pin driver x_um y_um} "\t"]

proc write_arrivals {group pins} {
    global arrival_file corner dbu
    foreach pin $pins {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set clock [lindex $clocks 0]
        set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
        set period [get_property $clock period]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set net [get_nets -of_objects $pin]
        set driver [get_full_name [get_pins -of_objects $net -filter "direction == output"]]
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        puts $arrival_file [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%s\t%s\t%.1f\t%.1f" $corner $group \
            [get_name $clock] $edge $period $early $late [get_full_name $pin] $driver \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    puts "Clocks: $group has [llength $pins] pins"
}

# Register clock pins of some clocks, the SRAMs' left out
# all_registers gives only the clock pins with a clock-to-output arc. That drops the SRAMs' BIST clock
# pins, whose Liberty holds only setup, hold and pulse width checks, so macro_clock_pins lists them.
proc register_clock_pins {clocks} {
    set falling [all_registers -fall_clock [get_clocks $clocks]]
    if {[llength $falling]} {
        error "[llength $falling] registers of $clocks take the falling edge, which is not measured"
    }
    # Keep the pins that the clocks reach under case analysis, which all_registers does not apply
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clocks] -clock_pins] {
        set reached 0
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] in $clocks} {
                set reached 1
            }
        }
        if {$reached && ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "$clocks clock no register"
    }
    return $pins
}

# Clock pins of the SRAM macros that a clock reaches, every port's and the BIST ports'
proc macro_clock_pins {} {
    set pins {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
        foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
            if {[llength [get_property $pin clocks]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Every clock pin of the design, from the Liberty clock attribute alone
# The clock pin of a cell whose output carries a clock on, such as a clock gate, is no sink and is left out.
proc design_clock_pins {} {
    set pins {}
    foreach lib_pin [get_lib_pins -quiet */*/*] {
        if {![get_property $lib_pin is_clock]} {
            continue
        }
        set cell_name [get_name [get_property $lib_pin lib_cell]]
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $cell_name"] {
            set source 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    set source 1
                }
            }
            if {!$source} {
                lappend pins [get_pins -of_objects $cell -filter "lib_pin_name == [get_name $lib_pin]"]
            }
        }
    }
    return $pins
}

# Find the four group gates
proc find_group_gates {} {
    global group_of_gate
    set group_of_gate [dict create]
    foreach group {0 1 2 3} {
        set gate [get_cells -hierarchical "*u_group_gate$group.u_gate"]
        if {[llength $gate] != 1} {
            error "expected one gate of group $group, found [llength $gate]"
        }
        dict set group_of_gate [get_full_name $gate] $group
    }
}

# Group of a clock pin, from the gate above it
# The walk goes back through tree buffers, functional clock gates and test multiplexers, along the
# one input that the test clock reaches. A pin with no group gate above it hangs on the root.
proc clock_group {pin} {
    global group_of_gate group_of_net
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[info exists group_of_net($net_name)]} {
        return $group_of_net($net_name)
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        set ports [get_ports -of_objects $net]
        if {[llength $ports] != 1 || [get_full_name $ports] ne "clk"} {
            error "clock net $net_name has no driver"
        }
        set group_of_net($net_name) root
        return root
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $group_of_gate $cell_name]} {
        set group [dict get $group_of_gate $cell_name]
    } else {
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "$cell_name on the clock path has [llength $inputs] clocked inputs"
        }
        set group [clock_group [lindex $inputs 0]]
    }
    set group_of_net($net_name) $group
    return $group
}
