# Capture clock arrivals at every register and SRAM clock pin

set ::env(CLOCK_MODE) capture
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Find the four group gates
find_group_gates

# Sort the register clock pins by group
foreach group {0 1 2 3 root} {
    set group_pins($group) {}
}
foreach pin [register_clock_pins test_clk] {
    lappend group_pins([clock_group $pin]) $pin
}

# Check that every SRAM clock pin hangs on a group gate
set sram_pins [macro_clock_pins]
foreach pin $sram_pins {
    if {[clock_group $pin] eq "root"} {
        error "[get_full_name $pin] is clocked from the root, not from a group gate"
    }
}

# Write the four groups, the SRAMs and the clock generation flops on the root
foreach group {0 1 2 3} {
    if {![llength $group_pins($group)]} {
        error "group $group clocks no register"
    }
    write_arrivals $group $group_pins($group)
}
if {![llength $sram_pins]} {
    error "the test clock reaches no SRAM clock pin"
}
write_arrivals sram $sram_pins
write_arrivals root $group_pins(root)
close $arrival_file
puts "Clocks: capture arrivals at the $corner corner written to $output_file"
