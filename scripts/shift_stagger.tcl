# Shift clock arrivals at the registers of each scan group

set ::env(CLOCK_MODE) shift
source [file join [file dirname [info script]] clock_arrivals.tcl]
find_group_gates

# List every clock pin of the design with the group gate above it
# The list rests on the Liberty clock attribute and the netlist, not on the search for registers
# below, so the evaluation sees any clock pin that the arrivals leave out.
set pin_list [file rootname $output_file]_pins.tsv
set pin_file [open $pin_list w]
puts $pin_file [join {corner group kind pin} "\t"]
foreach pin [design_clock_pins] {
    set group [clock_group $pin]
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
