# Clock arrivals on the routed layout

# Environment: CLOCK_DEF (routed DEF), CLOCK_CORNER (slow or fast), CLOCK_MODE (constraints),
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
foreach file [list $def_file $rules_file $bond_pad_lef constraints/$mode.sdc] {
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
set views(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
}
if {![info exists views($corner)]} {
    error "corner $corner is neither slow nor fast"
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
read_sdc constraints/$mode.sdc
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

# Register clock pins of some clocks, with or without the macros'
proc register_clock_pins {clocks {with_macros 0}} {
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
        if {$reached && ($with_macros || ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]])} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "$clocks clock no register"
    }
    return $pins
}

# Clock pins of the SRAM macros that a clock reaches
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
