# Worst setup paths of every unit at the slow corner

source [file join [file dirname [info script]] .. flow common.tcl]

# Load a stage with ideal clocks, or behind the tree from the clock tree stage on
set stage $::env(UNIT_PATHS_STAGE)
load_stage $stage

# Hold scan_en low as in functional operation
set_case_analysis 0 [get_ports scan_en]
if {$stage in {global place}} {
    estimate_parasitics -placement
} elseif {$stage eq "cts"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    source [file join [file dirname [info script]] .. flow scenes.tcl]
    set_propagated_clock [all_clocks]
    extract_routed
}

# Sort the registers and memories by unit
set units {}
foreach cell [concat [all_registers -cells] [get_cells -quiet -filter "is_macro == true" *]] {
    set name [get_full_name $cell]
    set path [split $name {./}]
    if {[lindex $path 0] eq "u_core" && [string match u_* [lindex $path 1]]} {
        set unit [string range [lindex $path 1] 2 end]
    } else {
        set unit chip
    }
    if {[string match acc_* $unit] || [string match table* $unit]} {
        set unit memories
    }
    dict lappend units $unit $cell
}
if {![dict size $units]} {
    error "no register found"
}

# Count the levels of logic of a path
proc path_levels {path} {
    set levels 0
    foreach point [$path points] {
        if {[get_property [$point pin] direction] eq "output"} {
            incr levels
        }
    }
    return $levels
}

# Order paths by slack
proc compare_slack {first second} {
    return [expr {[$first slack] < [$second slack] ? -1 : ([$first slack] > [$second slack] ? 1 : 0)}]
}

# Report each unit's worst paths and failing endpoints
set period [get_property [get_clocks clk] period]
set report [open $build/$stage/unit_paths.rpt w]
puts $report [format "# %s stage, slow corner, clk %.3f ns" $stage $period]
puts $report [format "%-16s %6s %9s %8s %6s  %s" unit regs worst failing levels "worst path (start -> end)"]
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set paths [find_timing_paths -path_delay max -to $cells -sort_by_slack -group_path_count 3 \
        -endpoint_path_count 1]
    set paths [lrange [lsort -command compare_slack $paths] 0 2]
    if {![llength $paths]} {
        puts $report [format "%-16s %6d %9s" $unit [llength $cells] "no path"]
        continue
    }
    set failing [llength [find_timing_paths -path_delay max -to $cells -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
    set first 1
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set line [format "%-16s %6s %9.3f %8s %6d  %s -> %s" \
            [expr {$first ? $unit : ""}] [expr {$first ? [llength $cells] : ""}] $slack \
            [expr {$first ? $failing : ""}] [path_levels $path] \
            [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
        puts $report $line
        set first 0
    }
}
close $report
puts "Unit paths: $build/$stage/unit_paths.rpt"

# Report the worst path into each group of registers that the grade's changes touch
set report [open $build/$stage/unit_paths.rpt a]
puts $report "\n# worst setup path into the registers of each change"
foreach pattern {
    u_core.u_edge_monitor.write_sum* u_core.u_edge_monitor.write_count* u_core.u_edge_monitor.write_enable*
    u_core.u_edge_monitor.read_data* u_core.u_equalizer.distance_sum* u_core.u_wsg.data_hold*
} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        error "no register matches $pattern"
    }
    set path [lindex [find_timing_paths -path_delay max -to $cells -sort_by_slack -group_path_count 1] 0]
    puts $report [format "%-40s %9.3f  %s -> %s" $pattern [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
}
close $report
