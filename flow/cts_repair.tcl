# Timing repair behind the clock tree, in every mode at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# Load the tree with every mode's constraints read behind it
load_scenes cts/tree -placement
set block [ord::get_db_block]

# Drive every data output pad from a buffer at the core edge beside it
# The pads take 4.5 to 4.8 ns into the 10 pF board load at the slow corner, the more the slower
# their input edge, and hold delay for the forwarded outputs must not come as a slow edge at
# the pad. The buffers are kept, so that repair adds its delay ahead of them.
set core [$block getCoreArea]
set pad_buffers {}
foreach port [all_outputs] {
    if {[llength [get_clocks -quiet [get_full_name $port]]]} {
        continue
    }
    set pad [lindex [get_cells -of_objects [get_nets -of_objects $port]] 0]
    set pad_input [get_pins [get_full_name $pad]/c2p]
    set box [[$block findInst [get_full_name $pad]] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / 1000.0}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / 1000.0}]
    lappend pad_buffers [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pad_input -location [list $x $y] \
        -buffer_name pad_drive_ -net_name pad_drive_]
}
detailed_placement
set_dont_touch $pad_buffers
puts "Repair: [llength $pad_buffers] data output pads driven from buffers at the core edge"
estimate_parasitics -placement

# Repair slew, load and fanout behind the tree, with a tenth of each limit in hand
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

# Delay the test-mode reset and scan enable at their pads until their trees meet hold
# The tester changes both at the test clock's pin edge, and each fans out to every register
# through a buffer tree faster than the clock tree, so removal and hold at all 5,368 registers
# are mended once at the root instead of at every leaf.
set source_delay_cell sg13g2_dlygate4sd3_1
foreach port {rst_n scan_en} {
    set pad [lindex [get_cells -of_objects [get_nets -of_objects [get_ports $port]]] 0]
    set pad_output [$block findITerm [get_full_name $pad]/p2c]
    set box [[$pad_output getInst] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / 1000.0}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / 1000.0}]
    set cells 0
    while 1 {
        set worst ""
        foreach scene {capture_slow capture_fast} {
            set path [lindex [find_timing_paths -from [get_ports $port] -path_delay min -scenes $scene] 0]
            if {$path ne ""} {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$worst eq "" || $worst >= $hold_margin} {
            break
        }
        if {[incr cells] > 12} {
            error "$port still misses hold by [expr {-$worst}] ns after 12 delay cells"
        }
        set loads {}
        foreach iterm [[$pad_output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell $source_delay_cell -load_pins $loads -location [list $x $y] \
            -buffer_name ${port}_delay_ -net_name ${port}_delay_
        estimate_parasitics -placement
    }
    puts [format "Repair: %s delayed by %d cells at its pad, worst test-mode hold %.3f ns" $port $cells $worst]
}
detailed_placement
estimate_parasitics -placement

# Setup at the slow corner and hold at both corners, in every mode
# Pins are not swapped and gates not cloned, so that the logic stays as synthesized, and no
# register moves away from the leaf buffer that clocks it.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves

# Keep the fanout limit where buffers of one SRAM's clock pins share a tree net
merge_macro_clock_buffers $block $leaf_fanout

# Legal sites for the tree and the repair cells
detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_supplies
set_mode func
check_constrained cts
report_scenes cts
report_clock_latency > $build/cts/clock_latency.rpt
save_stage cts
