# Worst paths through the new logic of an ECO

source flow/common.tcl
source flow/scenes.tcl

# Load the ECO's final layout with its extracted wires
set stage $::env(ECO_PATHS_STAGE)
load_scenes $stage/persimmon -global_routing
extract_routed

# Collect the new logic: the copied cone cells and the added flops
set new_cells [get_cells -quiet outlier_*]
foreach pattern $::env(ECO_PATHS_FLOPS) {
    set new_cells [concat $new_cells [get_cells -quiet $pattern]]
}
if {![llength $new_cells]} {
    error "no cell of the new logic found"
}
puts "Paths: [llength $new_cells] cells of the new logic"
set through [get_pins -of_objects $new_cells]

# Report the worst setup and hold path through them in every scene
set report [open $build/$stage/new_logic_paths.rpt w]
foreach mode $modes {
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        foreach side {max min} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $scene -through $through \
                -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} {
                error "no $side path through the new logic in $scene"
            }
            set slack [sta::time_sta_ui [$path slack]]
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            set line [format "%-14s %-5s %8.3f  %s -> %s" $scene $kind $slack \
                [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
            puts "Paths: $line"
            puts $report $line
        }
    }
}
close $report
report_checks -path_delay max -scenes func_slow -through $through -fields {slew cap fanout} -digits 3 \
    > $build/$stage/new_logic_setup.rpt
report_checks -path_delay min -scenes func_fast -through $through -fields {slew cap fanout} -digits 3 \
    > $build/$stage/new_logic_hold.rpt
