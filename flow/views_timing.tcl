# Timing model of the final layout at one corner

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEWS_CORNER)
file mkdir $views
read_final_layout $corner

# Read the corner's parasitics from the views' extraction step
read_spef $views/persimmon_$corner.spef

# Time the functional mode behind the built tree
# The constraints set no driving cell, whose delay the model would add to every arc.
read_constraints $::env(FLOW_CONSTRAINTS)/func.sdc
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Views %s: worst setup slack %.3f ns, worst hold slack %.3f ns (func)" $corner $setup $hold]

# Write the chip as one Liberty cell
write_timing_model -library_name persimmon_$corner -cell_name persimmon $views/persimmon_$corner.lib
puts "Views $corner: timing model $views/persimmon_$corner.lib from $views/persimmon_$corner.spef"
