# Metal-only ECO: the changed nets' wiring spliced into the patched DEF

source [file join [file dirname [info script]] metal_def.tcl]

lassign $argv patched_file routed_file changed_file output_file
set patched [read_def_nets $patched_file]
set routed [read_def_nets $routed_file]
set changed [read_changed_nets $changed_file]
puts "Splice: [llength $changed] changed nets from $routed_file into $patched_file"

# Fail where the router defined vias of its own, which the patched DEF lacks
if {[def_section [dict get $patched head] VIAS] ne [def_section [dict get $routed head] VIAS]} {
    error "the routed DEF's VIAS section differs from the patched one"
}
if {[dict get $patched names] ne [dict get $routed names]} {
    error "the routed DEF names other nets than the patched one"
}

# Take each changed net from the routed DEF, every other from the patched one
set nets [dict get $patched nets]
set wired 0
foreach name $changed {
    if {![dict exists $nets $name]} {
        error "changed net $name is not in $patched_file"
    }
    set entry [dict get [dict get $routed nets] $name]
    dict set nets $name $entry
    if {[lsearch -regexp $entry {^\s*\+ ROUTED }] >= 0} {
        incr wired
    }
}

# Write the spliced DEF
set handle [open $output_file w]
puts $handle [join [dict get $patched head] "\n"]
foreach name [dict get $patched names] {
    puts $handle [join [dict get $nets $name] "\n"]
}
puts -nonewline $handle [join [dict get $patched tail] "\n"]
close $handle
puts "Splice: $wired changed nets carry wiring, written to $output_file"
