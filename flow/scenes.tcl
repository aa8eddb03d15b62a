# Timing scenes of the clock tree and routing stages

set modes {func shift capture}

# Hold slack that repair aims for at every corner; the SRAM inputs need more than the registers
set hold_margin 0.1

# Timing views at the fast corner
# The kit ships the SRAMs' fast view at -55 C only; it stands in for the -40 C corner.
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]

# Read the fast corner's libraries beside the slow ones
proc read_fast_views {} {
    global fast_libs
    foreach lib $fast_libs {
        read_liberty $lib
    }
}

# Give a mode a slow and a fast scene, then read its constraints
# The scenes come first, so that the port budgets find the tree's registers at both corners.
proc read_mode_constraints {mode} {
    global slow_libs fast_libs
    set_mode $mode
    if {"${mode}_slow" ni [lmap scene [get_scenes] {get_name $scene}]} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    read_constraints $::env(FLOW_CONSTRAINTS)/$mode.sdc

    # Time the built tree's own delays
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Load a database behind the built tree, in every mode at both corners
# Parasitics come before the constraints, whose port budgets count from the tree's registers.
proc load_scenes {database parasitics} {
    global build modes dont_use_cells plan
    read_views
    read_fast_views
    read_db $build/$database.odb
    set_wire_values
    set_dont_use $dont_use_cells
    set_routing_layers -signal $plan(signal_layers) -clock $plan(signal_layers)
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    foreach mode $modes {
        read_mode_constraints $mode
    }

    # Estimate again, now that the clock nets are known as such
    estimate_parasitics $parasitics
}

# Worst slack and total negative slack of one scene, late or early
proc scene_slack {scene side} {
    set worst ""
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set total [expr {$total + $slack}]
        incr failing
    }
    set first [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
        -group_path_count 1] 0]
    if {$first ne ""} {
        set worst [sta::time_sta_ui [$first slack]]
    }
    return [list $worst $total $failing]
}

# Write setup and hold of every scene to the stage's scenes.rpt
proc report_scenes {stage} {
    global build modes
    set report [open $build/$stage/scenes.rpt w]
    puts $report [format "%-14s %10s %10s %8s %10s %10s %8s" \
        scene setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            lassign [scene_slack $scene max] setup setup_total setup_failing
            lassign [scene_slack $scene min] hold hold_total hold_failing
            set line [format "%-14s %10.3f %10.3f %8d %10.3f %10.3f %8d" $scene \
                $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
            puts $report $line
            puts "Scene $line"
        }
    }
    close $report
}

# Extract the routed wires with the kit flow's rules
proc extract_routed {} {
    set options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules {*}$options
}
