# Persimmon-RWC synthesis

# Arguments: the output folder, then the RTL files
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(FLOW_THREADS)

# Slow-corner views, the cell library first since it sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the process, so that no wire-load model is used
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells that synthesis must not pick
# Pads are only instantiated, and scan flops come with the layout's scan insertion. Delay,
# latch, hold, tri-state and filler cells have no use in this logic.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate* sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Keep the registers of the text, storing the text's value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks from register enables
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Pads drive the ports, so layout adds no port buffers
set_layout_estimate -no_port_buffers

# Keep the units' names, so that cells can be counted per unit
set units {
    clock_reset adc_capture adc_fifo timing_recovery equalizer viterbi
    edge_monitor det_output wsg spi_regs mbist
}
set_keep_hierarchy -across $units

# Design and functional constraints
read_rtl -top persimmon {*}$rtl_files
read_sdc -read_dir $::env(FLOW_CONSTRAINTS) $::env(FLOW_CONSTRAINTS)/func.sdc

# Time the reset and test pins as plain inputs here
# A clock gate needs its registers' clears to be timed, and those clears pass the test-mode
# reset bypass. The sign-off constraints keep rst_n asynchronous.
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock clk [get_ports {rst_n test_mode scan_en}]

# Keep the inner stages and register hints for the equivalence checker
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/persimmon.v
report_results > $out_dir/synth_results.rpt
report_estimate -path_count 4 > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
write_register_record -flat $out_dir/synth_registers.tsv
write_hints $out_dir/hints

# Count logic cells per unit, without buffers and tie cells
set logic [dict create]
set registers [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match sg13g2_IOPad* $master]} continue
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} continue
    set path [split [get_full_name $cell] {./}]
    set unit [lindex $path 1]
    if {[lindex $path 0] ne "u_core" || [string index $unit 0] eq "_"} {
        set unit "(chip and core glue)"
    }
    dict incr logic $unit
    if {[string match *df* $master]} {
        dict incr registers $unit
    }
}
set report [open $out_dir/unit_cells.rpt w]
puts $report [format "%-24s %12s %10s" unit logic_cells registers]
set total 0
foreach unit [lsort [dict keys $logic]] {
    set count [dict get $logic $unit]
    set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
    puts $report [format "%-24s %12d %10d" $unit $count $flops]
    incr total $count
}
puts $report [format "%-24s %12d" total $total]
close $report
