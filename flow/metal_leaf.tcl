# Clock leaf of the metal-only ECO: slew, skew and hold

foreach name {METAL_LEAF_DEF METAL_LEAF_SITES METAL_LEAF_CORNER METAL_LEAF_RULES METAL_LEAF_REPORT METAL_BOND_PAD_LEF} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner $::env(METAL_LEAF_CORNER)
set report_file $::env(METAL_LEAF_REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the sites that the edit chose
set sites [dict create]
set handle [open $::env(METAL_LEAF_SITES)]
while {[gets $handle line] >= 0} {
    if {![string match #* $line]} {
        lassign [split $line \t] role name
        dict set sites $role $name
    }
}
close $handle
foreach role {leaf flop} {
    if {![dict exists $sites $role]} {
        error "$::env(METAL_LEAF_SITES) names no $role"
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

# Read the layout and the corner's views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach lef {
    sg13g2_stdcell/lef/sg13g2_stdcell.lef
    sg13g2_io/lef/sg13g2_io.lef
    sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
} {
    read_lef $kit/$lef
}
read_lef $::env(METAL_BOND_PAD_LEF)
foreach lib $views($corner) {
    read_liberty $kit/$lib
}
read_def $::env(METAL_LEAF_DEF)
puts "Leaf: layout $::env(METAL_LEAF_DEF), $corner corner"

# Extract the routed wires and read the functional constraints behind the built tree
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(METAL_LEAF_RULES)
set spef_file [file rootname $report_file].spef
write_spef $spef_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)/func.sdc
read_sdc spare/spare_cells.sdc
set_propagated_clock [all_clocks]

# Sinks of the leaf
# Before the change the flop is not on the leaf, so its own line stays empty there.
set leaf [get_nets [dict get $sites leaf]]
set sinks {}
foreach pin [get_pins -of_objects $leaf] {
    if {[get_property $pin direction] eq "input"} {
        lappend sinks $pin
    }
}
set flop [dict get $sites flop]
set flop_on_leaf [expr {[lsearch -exact [lmap pin $sinks {get_full_name $pin}] $flop/CLK] >= 0}]

# Worst slack of the paths that a timing query finds, or none
# The query gives the worst path of each path group, the asynchronous checks among them.
proc worst_slack {args} {
    set slacks [lmap path [find_timing_paths {*}$args] {get_property $path slack}]
    if {![llength $slacks]} {
        return none
    }
    return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

# Write each sink's slew, arrivals and the worst hold and setup of the paths into and out of its register
set report [open $report_file w]
puts $report [join {corner sink slew_ps early_ns late_ns hold_in_ns hold_out_ns setup_in_ns setup_out_ns} "\t"]
set slews {}
set early_arrivals {}
set late_arrivals {}
set holds {}
set setups {}
foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set hold_in [worst_slack -to $cell -path_delay min]
    set hold_out [worst_slack -from $cell -path_delay min]
    set setup_in [worst_slack -to $cell -path_delay max]
    set setup_out [worst_slack -from $cell -path_delay max]
    puts $report [format "%s\t%s\t%.1f\t%.4f\t%.4f\t%s\t%s\t%s\t%s" $corner $name $slew $early $late \
        $hold_in $hold_out $setup_in $setup_out]
    lappend slews $slew
    lappend early_arrivals $early
    lappend late_arrivals $late
    lappend holds {*}[lsearch -all -inline -not [list $hold_in $hold_out] none]
    lappend setups {*}[lsearch -all -inline -not [list $setup_in $setup_out] none]
    puts [format "Leaf: %s, slew %.1f ps, arrival %.3f to %.3f ns, hold in %s out %s ns, setup in %s out %s ns" \
        $name $slew $early $late $hold_in $hold_out $setup_in $setup_out]
}
close $report

# Late latency of every register of the core clock, for the leaf's place in the tree
set domain_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {$late ne "" && $late > -1e9} {
        lappend domain_arrivals $late
    }
}

# Sum up the leaf
# Its skew is the spread of its sinks' late arrivals; the early arrivals differ from those by the
# derates alone.
set max_slew [tcl::mathfunc::max {*}$slews]
set skew [expr {[tcl::mathfunc::max {*}$late_arrivals] - [tcl::mathfunc::min {*}$late_arrivals]}]
puts [format "Leaf: %s at the %s corner, %d sinks%s, slew up to %.1f ps, late latency %.3f to %.3f ns, skew %.3f ns" \
    [get_full_name $leaf] $corner [llength $sinks] [expr {$flop_on_leaf ? " with $flop" : ""}] $max_slew \
    [tcl::mathfunc::min {*}$late_arrivals] [tcl::mathfunc::max {*}$late_arrivals] $skew]
puts [format "Leaf: core clock registers at the %s corner, %d with late latency %.3f to %.3f ns" $corner \
    [llength $domain_arrivals] [tcl::mathfunc::min {*}$domain_arrivals] [tcl::mathfunc::max {*}$domain_arrivals]]
puts [format "Leaf: worst hold %.3f ns, worst setup %.3f ns on the paths into and out of the leaf's registers" \
    [tcl::mathfunc::min {*}$holds] [tcl::mathfunc::min {*}$setups]]
