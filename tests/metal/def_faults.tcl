# Faulty copies of a spliced ECO DEF, one for each check of the metal-only stages

source [file join [file dirname [info script]] .. .. flow metal_def.tcl]

lassign $argv kind input_file changed_file output_file
set def [read_def_nets $input_file]
set nets [dict get $def nets]
set changed [read_changed_nets $changed_file]

# First wired net of a list
proc first_wired {nets names} {
    foreach name $names {
        if {[lsearch -regexp [dict get $nets $name] {^\s*\+ ROUTED }] >= 0} {
            return $name
        }
    }
    error "no net of [llength $names] carries wiring"
}

# Nets outside the change
set held {}
foreach name [dict get $def names] {
    if {$name ni $changed} {
        lappend held $name
    }
}

switch $kind {
    moved {
        # Shift the first wire of a held net by one track
        set name [first_wired $nets $held]
        set entry [dict get $nets $name]
        set index [lsearch -regexp $entry {^\s*\+ ROUTED }]
        regexp {^([^(]*\( )(\d+)( .*)$} [lindex $entry $index] -> before x after
        lset entry $index "$before[expr {$x + 480}]$after"
        dict set nets $name $entry
        puts "Faults: wire of held net $name moved by 0.48 um"
    }
    short {
        # Give a changed net the wiring of a held net as well, which shorts the two
        set donor [first_wired $nets $held]
        set name [first_wired $nets $changed]
        set donor_entry [dict get $nets $donor]
        set wiring [lrange $donor_entry [lsearch -regexp $donor_entry {^\s*\+ ROUTED }] end]
        set wiring [lreplace $wiring 0 0 [regsub {\+ ROUTED} [lindex $wiring 0] NEW]]
        set entry [dict get $nets $name]
        lset entry end [string trimright [lindex $entry end] " ;"]
        dict set nets $name [concat $entry $wiring]
        puts "Faults: changed net $name also given the wiring of $donor"
    }
    open {
        # Take the wiring off a changed net
        set name [first_wired $nets $changed]
        set entry [dict get $nets $name]
        set index [lsearch -regexp $entry {^\s*\+ ROUTED }]
        set entry [lrange $entry 0 [expr {$index - 1}]]
        lset entry end "[string trimright [lindex $entry end]] ;"
        dict set nets $name $entry
        puts "Faults: wiring of changed net $name removed"
    }
    default {
        error "fault kind $kind is none of moved, short, open"
    }
}

# Write the faulty copy
set handle [open $output_file w]
puts $handle [join [dict get $def head] "\n"]
foreach name [dict get $def names] {
    puts $handle [join [dict get $nets $name] "\n"]
}
puts -nonewline $handle [join [dict get $def tail] "\n"]
close $handle
puts "Faults: wrote $output_file"
