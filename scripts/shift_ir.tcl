# Static IR drop in scan shift, quarter by quarter

# Layout, activity and limit
set def_file [expr {[info exists ::env(SHIFT_IR_DEF)] ? $::env(SHIFT_IR_DEF) : "build/place/persimmon.def"}]
set spef_file [expr {[info exists ::env(SHIFT_IR_SPEF)] ? $::env(SHIFT_IR_SPEF) : ""}]
set rules_file [expr {[info exists ::env(SHIFT_IR_RCX_RULES)] ? $::env(SHIFT_IR_RCX_RULES) : ""}]
set activity_dir [expr {[info exists ::env(SHIFT_IR_ACTIVITY)] ? $::env(SHIFT_IR_ACTIVITY) : "build/dft/shift_ir"}]
set bond_pad_lef [expr {[info exists ::env(BOND_PAD_LEF)] ? $::env(BOND_PAD_LEF) : "build/final/bond_pad/persimmon_bond_pad.lef"}]
set out_dir [expr {[info exists ::env(SHIFT_IR_OUT)] ? $::env(SHIFT_IR_OUT) : $activity_dir}]
set scope "scan_shift_tb/dut"
set supply 1.2
set limit_pct 2.0
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {text} {
    puts "Shift IR: FAIL $text"
    exit 1
}

file mkdir $out_dir
set inputs [list $def_file $bond_pad_lef]
if {$rules_file ne ""} {
    lappend inputs $rules_file
}
foreach quarter {0 1 2 3} {
    lappend inputs $activity_dir/quarter$quarter.saif
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "$file does not exist"
    }
}

# Read the kit's views at the typical corner
# The pads get no timing view: their own current is not drawn from the core grid.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_lef $bond_pad_lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_def $def_file
puts "Shift IR: layout $def_file"

# Read the shift constraints and the wire loads
read_sdc $::env(FLOW_CONSTRAINTS)/shift.sdc
if {$rules_file ne ""} {
    # Extract only a routed layout: every signal net between two or more cell pins must have a wire
    set nets 0
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] < 2} {
            continue
        }
        incr nets
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    puts "Shift IR: $routed of $nets signal nets routed"
    if {$routed < $nets} {
        fail "[expr {$nets - $routed}] signal nets have no wire, so the layout can't be extracted"
    }
    set spef_file $out_dir/persimmon.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_file
    write_spef $spef_file
    read_spef $spef_file
    puts "Shift IR: parasitics extracted from the routed layout with $rules_file"
} elseif {$spef_file ne ""} {
    read_spef $spef_file
    puts "Shift IR: parasitics from $spef_file"
} else {
    set_wire_rc -layer Metal3
    estimate_parasitics -placement
    puts "Shift IR: parasitics estimated from placement on Metal3"
}

# Feed each rail at the bond side of its core supply pads
# The source sits on the pad pin's TopMetal2 strip at the pad's outer edge, where the bond wire
# lands. The analysis joins the shapes of one pad pin through the pin itself, so the current
# reaches the grid over the pad's core-side bands and the straps on them, on whichever layer
# they lie (the VSS straps are mostly on TopMetal1). A pad whose pin touches no wire of its rail
# fails: it would feed the core only through the pad ring's own supply rails. The path from the
# strap on to the core ring is judged by the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad_pins {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss}
set rail_volts [dict create VDD $supply VSS 0.0]
set loose_pads {}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }

    # Collect the rail's wires and vias with their layers
    set rail_shapes {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            lappend rail_shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }

    set sources {}
    set pads 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $pad_pins $master]} {
            continue
        }
        set iterm [$inst findITerm [dict get $pad_pins $master]]
        if {[$iterm getNet] ne $net} {
            continue
        }
        incr pads

        # Find the side of the core that the pad faces
        set box [$inst getBBox]
        if {[$box yMin] >= [$core yMax]} {
            set side north
        } elseif {[$box yMax] <= [$core yMin]} {
            set side south
        } elseif {[$box xMin] >= [$core xMax]} {
            set side east
        } else {
            set side west
        }
        set along [expr {$side in {north south} ? 0 : 1}]

        # Find the wires on the pad's pin, and the bond-side strip farthest from the core
        set spans {}
        set joined_layers {}
        set strip {}
        set strip_depth ""
        foreach geometry [$iterm getGeometries] {
            set layer [[lindex $geometry 0] getName]
            set rect [lindex $geometry end]
            set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            lassign $pin px0 py0 px1 py1
            foreach shape $rail_shapes {
                lassign $shape layers sx0 sy0 sx1 sy1
                if {$layer ni $layers || $sx0 >= $px1 || $sx1 <= $px0 || $sy0 >= $py1 || $sy1 <= $py0} {
                    continue
                }
                set low [expr {max([lindex $pin $along], [lindex $shape [expr {$along + 1}]])}]
                set high [expr {min([lindex $pin [expr {$along + 2}]], [lindex $shape [expr {$along + 3}]])}]
                lappend spans [list $low $high]
                if {$layer ni $joined_layers} {
                    lappend joined_layers $layer
                }
            }
            if {$layer ne "TopMetal2"} {
                continue
            }
            set depth [switch $side {
                north {expr {$py0 - [$core yMax]}}
                south {expr {[$core yMin] - $py1}}
                east {expr {$px0 - [$core xMax]}}
                west {expr {[$core xMin] - $px1}}
            }]
            if {$strip_depth eq "" || $depth > $strip_depth} {
                set strip_depth $depth
                set strip $pin
            }
        }
        if {$strip eq {}} {
            fail "[$inst getName] has no TopMetal2 shape on its [[$iterm getMTerm] getName] pin"
        }

        # Add up the joined width along the pad edge, overlaps counted once
        set width 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$reach ne "" && $low < $reach} {
                set low $reach
            }
            if {$high > $low} {
                incr width [expr {$high - $low}]
                set reach $high
            }
        }

        lassign $strip x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        lappend sources [format "%.3f, %.3f, %.3f, %.2f" [um $x] [um $y] [um $size] \
            [dict get $rail_volts $net_name]]
        if {$width == 0} {
            lappend loose_pads [$inst getName]
            puts [format "Shift IR: %s pad %s, %s side: its pin touches no %s wire" \
                $net_name [$inst getName] $side $net_name]
        } else {
            puts [format "Shift IR: %s pad %s, %s side: %.1f um of strap on its pin (%s), fed at (%.1f, %.1f) um" \
                $net_name [$inst getName] $side [um $width] [join $joined_layers ", "] [um $x] [um $y]]
        }
    }
    if {$pads != 5} {
        fail "$pads core supply pads on $net_name, 5 expected"
    }
    set source_file($net_name) $out_dir/$net_name.sources
    set handle [open $source_file($net_name) w]
    puts $handle [join $sources "\n"]
    close $handle
}
if {[llength $loose_pads]} {
    fail "[llength $loose_pads] core supply pads touch no wire of their rail: [join $loose_pads {, }]"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Find the pin of the worst drop in a voltage file, filler cells left out
proc worst_pin {path volts} {
    set handle [open $path r]
    gets $handle
    set best {}
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {[string match FILLER_* $instance]} {
            continue
        }
        set drop [expr {abs($volts - $voltage)}]
        if {$best eq {} || $drop > [lindex $best 0]} {
            set best [list $drop $instance $x $y]
        }
    }
    close $handle
    if {$best eq {}} {
        fail "$path holds no pin"
    }
    return $best
}

# Analyze each quarter with its own activity
set worst [dict create VDD 0.0 VSS 0.0]
set worst_place [dict create VDD {} VSS {}]
set worst_quarter [dict create VDD -1 VSS -1]
set table {}
foreach quarter {0 1 2 3} {
    read_saif -scope $scope $activity_dir/quarter$quarter.saif
    tee -variable annotation -quiet {report_activity_annotation}
    if {![regexp {saif\s+(\d+)} $annotation -> annotated]
        || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        fail "quarter $quarter: no activity annotation: $annotation"
    }

    # Require the activity of 95% of the pins, as the sign-off's power check does
    set share [expr {double($annotated) / ($annotated + $unannotated)}]
    puts [format "Shift IR: quarter %d: activity on %d of %d pins" $quarter $annotated \
        [expr {$annotated + $unannotated}]]
    if {$share < 0.95} {
        fail "quarter $quarter: activity on [format %.1f [expr {100 * $share}]]% of the pins"
    }
    tee -variable power_report {report_power}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
        fail "quarter $quarter: no total in the power report"
    }
    set row [list $quarter [format %.2f [expr {$total * 1e3}]]]
    foreach net_name {VDD VSS} {
        # An open grid stops the analysis: the check then fails
        set voltage_file $out_dir/quarter${quarter}_$net_name.voltage.csv
        set command [list analyze_power_grid -net $net_name -vsrc $source_file($net_name) \
            -voltage_file $voltage_file]
        if {[catch {tee -variable ir_report $command} message]} {
            fail "quarter $quarter: the analysis of $net_name stopped: $message"
        }
        if {![regexp {Worstcase IR drop:\s+(\S+) V} $ir_report -> drop]} {
            fail "quarter $quarter: no drop in the report of $net_name"
        }
        lassign [worst_pin $voltage_file [dict get $rail_volts $net_name]] pin_drop instance x y
        set drop_pct [expr {100.0 * $drop / $supply}]
        lappend row [format %.2f [expr {$drop * 1e3}]] [format %.3f $drop_pct] \
            [format %.1f $x] [format %.1f $y] $instance
        if {$drop_pct > [dict get $worst $net_name]} {
            dict set worst $net_name $drop_pct
            dict set worst_quarter $net_name $quarter
            dict set worst_place $net_name [format "(%.1f, %.1f) um at %s" $x $y $instance]
        }
    }
    puts [format "Shift IR: quarter %d: %s mW, VDD %s mV (%s%%) at (%s, %s) um, VSS %s mV (%s%%) at (%s, %s) um" \
        {*}[lrange $row 0 5] {*}[lrange $row 7 10]]
    lappend table $row
}

# Give each quarter's share of the shift period's energy
set period_power 0.0
foreach row $table {
    set period_power [expr {$period_power + [lindex $row 1]}]
}
if {$period_power <= 0.0} {
    fail "the quarters draw no power"
}
foreach row $table {
    puts [format "Shift IR: quarter %d: %.1f%% of the shift period's energy" [lindex $row 0] \
        [expr {100.0 * [lindex $row 1] / $period_power}]]
}

# Write the table and judge the worst quarter of each rail
set handle [open $out_dir/shift_ir.rpt w]
puts $handle "quarter power_mw vdd_drop_mv vdd_drop_pct vdd_x_um vdd_y_um vdd_instance vss_drop_mv vss_drop_pct vss_x_um vss_y_um vss_instance"
foreach row $table {
    puts $handle [join $row " "]
}
close $handle
set failed 0
foreach net_name {VDD VSS} {
    set pct [dict get $worst $net_name]
    set verdict [expr {$pct > $limit_pct ? "FAIL" : "ok"}]
    if {$pct > $limit_pct} {
        set failed 1
    }
    puts [format "Shift IR: %s worst quarter %d, %.3f%% of %.1f V at %s, limit %.1f%%: %s" \
        $net_name [dict get $worst_quarter $net_name] $pct $supply [dict get $worst_place $net_name] \
        $limit_pct $verdict]
}
if {$failed} {
    puts "SHIFT IR FAIL"
    exit 1
}
puts "SHIFT IR PASS"
