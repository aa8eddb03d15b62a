# Shift clock arrivals at the registers of each scan group

set ::env(CLOCK_MODE) shift
source [file join [file dirname [info script]] clock_arrivals.tcl]
find_group_gates

# Find a spare flop whose clock pin is tied off
proc tied_spare {pin} {
    if {![string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[get_property [get_cells -of_objects $driver] ref_name] in {sg13g2_tielo sg13g2_tiehi}} {
            return 1
        }
    }
    return 0
}

# List every clock pin of the design with the group gate above it
# The list rests on the Liberty clock attribute and the netlist, not on the search for registers
# below, so the evaluation sees any clock pin that the arrivals leave out. A spare flop with its
# clock tied off is listed under group spare and left out of the groups, because no clock reaches
# it. Once its clock joins the tree, it is listed under the group above it like any register.
set pin_list [file rootname $output_file]_pins.tsv
set pin_file [open $pin_list w]
puts $pin_file [join {corner group kind pin} "\t"]
foreach pin [design_clock_pins] {
    set group [expr {[tied_spare $pin] ? "spare" : [clock_group $pin]}]
    set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
    puts $pin_file [join [list $corner $group $kind [get_full_name $pin]] "\t"]
    dict incr design_count "$group $kind"
}
close $pin_file
foreach group {0 1 2 3 root} {
    foreach kind {register sram} {
        if {![dict exists $design_count "$group $kind"]} {
            dict set design_count "$group $kind" 0
        }
    }
    puts "Clocks: the design has [dict get $design_count "$group register"] register and\
        [dict get $design_count "$group sram"] SRAM clock pins in group $group"
}
set spare_count [expr {[dict exists $design_count "spare register"] ? [dict get $design_count "spare register"] : 0}]
puts "Clocks: $spare_count spare flops with a tied clock pin left out"
puts "Clocks: design clock pins written to $pin_list"

# Write each group's register clock pins and the SRAM clock pins of its shift clock
set sram_pins [macro_clock_pins]
foreach group {0 1 2 3} {
    set pins [register_clock_pins shift_clk$group]
    foreach pin $sram_pins {
        if {[get_name [get_property $pin clocks]] eq "shift_clk$group"} {
            lappend pins $pin
        }
    }
    write_arrivals $group $pins
}
close $arrival_file
puts "Clocks: shift arrivals at the $corner corner written to $output_file"
