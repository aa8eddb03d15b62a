# Constraints of one mode, written out whole on the final layout

source [file join [file dirname [info script]] views_common.tcl]

set mode $::env(VIEWS_MODE)
file mkdir $views
read_final_layout slow_1p08V_125C

# Read the mode's constraints behind the built tree and write them as one file
# The written file holds the sourced board constraints and the propagated clocks, so it
# needs no other file.
read_constraints $::env(FLOW_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/persimmon_$mode.sdc
puts "Views $mode: constraints $views/persimmon_$mode.sdc, [llength [all_clocks]] clocks"
