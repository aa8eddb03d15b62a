# Capture clock arrivals at every register and SRAM clock pin

set ::env(CLOCK_MODE) capture
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Find the four group gates
set group_of_gate [dict create]
foreach group {0 1 2 3} {
    set gate [get_cells -hierarchical "*u_group_gate$group.u_gate"]
    if {[llength $gate] != 1} {
        error "expected one gate of group $group, found [llength $gate]"
    }
    dict set group_of_gate [get_full_name $gate] $group
}

# Group of a clock pin, from the gate above it
# The walk goes back through tree buffers, functional clock gates and test multiplexers, along the
# one input that the test clock reaches. A pin with no group gate above it hangs on the root.
proc clock_group {pin} {
    global group_of_gate group_of_net
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[info exists group_of_net($net_name)]} {
        return $group_of_net($net_name)
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
        set ports [get_ports -of_objects $net]
        if {[llength $ports] != 1 || [get_full_name $ports] ne "clk"} {
            error "clock net $net_name has no driver"
        }
        set group_of_net($net_name) root
        return root
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    if {[dict exists $group_of_gate $cell_name]} {
        set group [dict get $group_of_gate $cell_name]
    } else {
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "$cell_name on the clock path has [llength $inputs] clocked inputs"
        }
        set group [clock_group [lindex $inputs 0]]
    }
    set group_of_net($net_name) $group
    return $group
}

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
