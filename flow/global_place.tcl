# Global placement, with the scan chains stitched after a first pass

source [file join [file dirname [info script]] common.tcl]

load_stage grid
file mkdir $build/global

# First pass: places the flops for the scan groups and chains
global_placement -timing_driven -routability_driven -density $plan(placement_density)

# Scan groups by tile, and chains by location
source [file join [file dirname [info script]] scan_chains.tcl]

# Second pass from the first, with the chains and the new group clocks
global_placement -incremental -timing_driven -routability_driven -density $plan(placement_density)

# Spare cell clusters of a tapeout base, legalized with the rest in detailed placement
if {[info exists plan(spare_pitch)]} {
    source [file join [file dirname [info script]] spares.tcl]
}

global_connect
check_supplies
estimate_parasitics -placement
save_stage global
