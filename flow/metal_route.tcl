# Metal-only ECO: routing of the changed nets with every other net held

source [file join [file dirname [info script]] metal_common.tcl]

file mkdir $metal/route
read_metal_layout $metal/eco/persimmon.def
set block [ord::get_db_block]
set before [cell_places]

# Read the changed nets
set changed [dict create]
foreach name [read_changed_nets $metal/eco/changed_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the patched layout"
    }
    if {[$net isSpecial]} {
        error "changed net $name is a special net"
    }
    dict set changed $name $net
}
puts "Route: [dict size $changed] changed nets"

# Hold every other net as special wiring: wires, vias and patches
# The detailed router loads the wires of regular nets but moves them to make way, FIXED ones and
# those of dont_touch nets as well, so a plain incremental route could change wires beside the
# edit and the clock trunks. Special wiring is a fixed obstacle to it. It also lets the changed
# nets keep below Metal5: with the top routing layer lowered, every regular net that has wire
# above it is routed anew (a trial on the 1.3 layout was stopped after 20 minutes at 3,188
# violations). The path iterator gives segments and vias with their extensions, and the decoder
# gives the patches, as offsets from the point before them on the current layer.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set held {}
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    lappend held $net
    if {$wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
    }
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getPoint] x y
            lassign [$decoder getRect] left bottom right top
            odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
                [expr {$x + $right}] [expr {$y + $top}] NONE
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
}
puts "Route: [llength $held] nets held as special wiring, $shapes shapes"

# Route the changed nets below Metal5
set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -congestion_report_file $metal/route/congestion.rpt -verbose
detailed_route -output_drc $metal/route/drc.rpt -verbose 1

# Count the router's violations and the antenna violations of the changed nets
set violations 0
set report [open $metal/route/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
set antennas [check_antennas -report_file $metal/route/antenna.rpt]
puts "Route: $violations routing violations, $antennas antenna violations"

# Fail on any cell that routing added, removed or moved
set after [cell_places]
set moved {}
dict for {name place} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
        lappend moved $name
    }
}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "routing added, removed or moved [llength $moved] cells, such as [lrange $moved 0 4]"
}

# Release the held nets and write the changed nets' wiring
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $metal/route/persimmon.def
if {$violations || $antennas} {
    error "the changed nets leave $violations routing and $antennas antenna violations"
}
puts "Route: changed nets routed on $metal_layers"
