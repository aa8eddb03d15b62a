# Netlist of the ECO with its spare flops named as their registers

# The equivalence checker pairs registers by name before it searches by behaviour, and with the
# flop under its spare name it found no relation within its budget. The copy renames each spare
# flop whose output net is the output of a register of the synthesized netlist. Only names change,
# so the check still compares every register by its behaviour.
lassign $argv synth_file netlist_file output_file

# Read a netlist as text
proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Index the flops of a netlist by the net on their Q pin
proc flops_by_output {text} {
    set flops [dict create]
    foreach {match name output} [regexp -all -inline {\n\s*sg13g2_s?dfr\w+\s+(\S+)\s*\(\s*\.Q\(\s*(\S+)\s*\)} $text] {
        dict set flops $output $name
    }
    return $flops
}

set synth_flops [flops_by_output [read_text $synth_file]]
set text [read_text $netlist_file]
puts "Names: [dict size $synth_flops] flops in $synth_file"

# Rename each spare flop that drives a register's output net
set renamed 0
dict for {output name} [flops_by_output $text] {
    if {![string match spare_* $name] || ![dict exists $synth_flops $output]} {
        continue
    }
    set register [dict get $synth_flops $output]
    set count [regsub -all -line "^(\\s*sg13g2_s?dfr\\w+\\s+)[string map {. \\.} $name](\\s)" $text "\\1[string map {\\ \\\\ & \\&} $register]\\2" text]
    if {$count != 1} {
        error "spare flop $name found $count times in $netlist_file"
    }
    puts "Names: $name named $register, after its output $output"
    incr renamed
}
if {!$renamed} {
    error "no spare flop of $netlist_file drives a register's output net"
}

# Write the copy
set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "Names: $renamed spare flops renamed, written to $output_file"
