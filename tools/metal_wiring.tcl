# Opens of a spliced ECO layout, by laypnr's own wiring check

source [file join [file dirname [info script]] .. flow metal_common.tcl]

read_metal_layout $::env(METAL_CHECK_DEF)

# Check every net's wiring for opens by metal alone
set faults [check_wiring -verbose]
puts "Wiring: $faults faults"
if {$faults} {
    error "the wiring of $faults nets is open or broken"
}
