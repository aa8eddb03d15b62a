# Read-back checks of the hand-off views

# Environment: VIEWS_CHECK (lef, netlist, sdc_source, sdc_view, slack, model_flat or model),
# VIEWS_LAYOUT, VIEWS_DIR; VIEWS_NETLIST for netlist, VIEWS_MODE for sdc_* and slack, VIEWS_CORNER
# for slack and model_*, VIEWS_CHECK_DIR for model_*, VIEWS_MODEL for model
source [file join [file dirname [info script]] .. flow views_common.tcl]

set check $::env(VIEWS_CHECK)
set check_dir $views/checks
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
    set check_dir $::env(VIEWS_CHECK_DIR)
}
file mkdir $check_dir

# Largest difference between a model figure and the flat chip's, in ns
set model_tolerance 0.010

# Arcs of the model check: port, kind and the port clock that the model relates it to
# Setup and hold are the slacks of an input's worst path into a register; late and early are
# an output's arrival from the clock edge at the clk or spi_sclk pad.
set model_arcs {
    adc_data0[0] input  adc_clk
    adc_data1[7] input  adc_clk
    spi_mosi     input  spi_clk
    scan_in[0]   input  clk
    scan_in[3]   input  clk
    spi_miso     output spi_clk
    ld_code0[0]  output clk
    ld_code1[5]  output clk
    ld_enable    output clk
    det_data[0]  output clk
    det_valid    output clk
}

# Finish with a verdict line, failing on every listed fault
proc finish_check {name faults summary} {
    foreach fault [lrange $faults 0 19] {
        puts "Check $name: $fault"
    }
    if {[llength $faults]} {
        puts "Check $name: FAIL, [llength $faults] faults"
        exit 1
    }
    puts "Check $name: pass, $summary"
}

# Worst slack and total negative slack of both sides, and the clocks with their periods
proc timing_figures {} {
    set figures {}
    foreach side {max min} {
        lappend figures worst_$side [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
        lappend figures total_$side [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    }
    set clocks {}
    foreach clock [all_clocks] {
        lappend clocks [get_name $clock]:[format %.4f [get_property $clock period]]
    }
    lappend figures clocks [lsort $clocks]

    # Worst slack through each port, so that a changed port delay shows
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
        foreach side {max min} {
            set end [lindex [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack] 0]
            if {$end ne ""} {
                lappend figures from_${port}_$side [format %.4f [sta::time_sta_ui [$end slack]]]
            }
        }
    }
    foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
        foreach side {max min} {
            set end [lindex [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack] 0]
            if {$end ne ""} {
                lappend figures to_${port}_$side [format %.4f [sta::time_sta_ui [$end slack]]]
            }
        }
    }
    return $figures
}

# Shapes of a pin as a sorted list of layer and box in database units
proc shape_list {boxes} {
    set shapes {}
    foreach box $boxes {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

switch $check {
    lef {
        # Read the DEF, then the abstract beside it
        puts "Check lef: reading $layout.def and $views/persimmon.lef"
        read_final_layout slow_1p08V_125C def
        read_lef $views/persimmon.lef
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster persimmon]
        if {$master eq "NULL"} {
            finish_check lef [list "the abstract holds no macro persimmon"] ""
        }
        set faults {}

        # Compare the size with the die
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            lappend faults "size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
        }

        # Compare each pin with the DEF's terminal of the same name
        set def_pins {}
        foreach bterm [$block getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
            dict set def_pins [$bterm getName] [list [$bterm getIoType] [shape_list $boxes]]
        }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            set boxes {}
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
            dict set lef_pins [$mterm getName] [list [$mterm getIoType] [shape_list $boxes]]
        }
        foreach name [dict keys $def_pins] {
            if {![dict exists $lef_pins $name]} {
                lappend faults "pin $name of the DEF is missing"
                continue
            }
            lassign [dict get $def_pins $name] def_direction def_shapes
            lassign [dict get $lef_pins $name] lef_direction lef_shapes
            if {$def_direction ne $lef_direction} {
                lappend faults "pin $name is $lef_direction, in the DEF $def_direction"
            }
            if {$def_shapes ne $lef_shapes} {
                lappend faults "pin $name has shapes $lef_shapes, in the DEF $def_shapes"
            }
        }
        foreach name [dict keys $lef_pins] {
            if {![dict exists $def_pins $name]} {
                lappend faults "pin $name is not in the DEF"
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        finish_check lef $faults [format "%d pins of %d match the DEF in name, direction and shape; %.1f x %.1f um, the die" \
            [dict size $lef_pins] [dict size $def_pins] \
            [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    }

    netlist {
        # Read the netlist back
        set netlist $::env(VIEWS_NETLIST)
        set name [file tail $netlist]
        puts "Check netlist $name: reading $netlist"
        # The kit's Liberty views hold no supply pins, so the cells come from the LEF views alone
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_verilog $netlist
        link_design $design
        set instances {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set instances [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
        }

        # Read the components of the DEF, less the cells that the netlists leave out
        set components {}
        set physical 0
        set file [open $layout.def]
        set inside 0
        while {[gets $file line] >= 0} {
            if {[string match "COMPONENTS *" $line]} {
                set inside 1
            } elseif {[string match "END COMPONENTS*" $line]} {
                break
            } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
                set left_out 0
                foreach pattern $physical_cells {
                    if {[string match $pattern $master]} {
                        set left_out 1
                    }
                }
                if {$left_out} {
                    incr physical
                } else {
                    dict set components [string map {\\ {}} $instance] $master
                }
            }
        }
        close $file

        # Compare instance by instance
        set faults {}
        dict for {instance master} $components {
            if {![dict exists $instances $instance]} {
                lappend faults "$instance ($master) of the DEF is missing"
            } elseif {[dict get $instances $instance] ne $master} {
                lappend faults "$instance is [dict get $instances $instance], in the DEF $master"
            }
        }
        dict for {instance master} $instances {
            if {![dict exists $components $instance]} {
                lappend faults "$instance ($master) is not in the DEF"
            }
        }

        # Every supply pin must be on a net in the netlist with supplies
        set supplies "supplies not written"
        if {[string match *_pg.v $name]} {
            if {[catch {check_supplies} message]} {
                lappend faults $message
            }
            set supplies "every supply pin on a net"
        }
        finish_check "netlist $name" $faults [format "%d instances equal the DEF's components less %d physical cells, %s" \
            [dict size $instances] $physical $supplies]
    }

    sdc_source - sdc_view {
        # Time the layout on its slow parasitics with the source constraints or the written file
        set mode $::env(VIEWS_MODE)
        set figures_file $check_dir/sdc_$mode.tsv
        read_final_layout slow_1p08V_125C def
        read_spef $views/persimmon_slow_1p08V_125C.spef
        if {$check eq "sdc_source"} {
            puts "Check sdc $mode: reading $::env(FLOW_CONSTRAINTS)/$mode.sdc"
            read_constraints $::env(FLOW_CONSTRAINTS)/$mode.sdc
            set_propagated_clock [all_clocks]
            set file [open $figures_file w]
            puts $file [timing_figures]
            close $file
            puts "Check sdc $mode: [expr {[dict size [timing_figures]] - 5}] port figures and the totals written to $figures_file"
            exit 0
        }
        puts "Check sdc $mode: reading $views/persimmon_$mode.sdc alone"
        read_constraints $views/persimmon_$mode.sdc
        set file [open $figures_file]
        set source [read $file]
        close $file
        set written [timing_figures]
        set faults {}
        dict for {key value} $source {
            if {![dict exists $written $key]} {
                lappend faults "$key is missing, from the source constraints $value"
            } elseif {[dict get $written $key] ne $value} {
                lappend faults "$key is [dict get $written $key], from the source constraints $value"
            }
        }
        dict for {key value} $written {
            if {![dict exists $source $key]} {
                lappend faults "$key is $value, with no figure from the source constraints"
            }
        }
        finish_check "sdc $mode" $faults "the written file gives the source's clocks, totals and the worst slack through each of [expr {[dict size $written] - 5}] port sides ([dict get $written worst_max] ns setup, [dict get $written worst_min] ns hold)"
    }

    slack {
        # Read the netlist, the corner's parasitics and the mode's constraints, as delivered
        set mode $::env(VIEWS_MODE)
        set corner $::env(VIEWS_CORNER)
        set name "slack $mode $corner"
        puts "Check $name: reading persimmon.v, persimmon_$corner.spef and persimmon_$mode.sdc from $views"
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog $views/persimmon.v
        link_design $design
        read_spef $views/persimmon_$corner.spef
        read_constraints $views/persimmon_$mode.sdc
        set sta_recovery_removal_checks_enabled 1
        set sta_gated_clock_checks_enabled 1
        set faults {}

        # Allow a driver without parasitics only on a port net or on a net that it alone is on
        # The port nets join the pad pin to the bond pad without a wire, so their SPEF holds nothing.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [split [sta::redirect_string_end] "\n"]
        set counts {}
        set listed {}
        set section ""
        foreach line $report {
            if {[string trim $line] eq ""} {
                continue
            }
            if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
                dict set counts $section $count
                dict set listed $section 0
            } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
                dict incr listed $section
                set pin [get_pins -quiet $driver]
                if {[llength $pin]} {
                    set net [get_nets -quiet -of_objects $pin]
                    if {[llength $net] && ![llength [get_ports -quiet -of_objects $net]]
                        && [llength [get_pins -quiet -of_objects $net]] > 1} {
                        lappend faults "net [get_full_name $net] has no parasitics"
                    }
                } elseif {![llength [get_ports -quiet $driver]]} {
                    lappend faults "unannotated driver $driver is neither a pin nor a port"
                }
            } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
                dict incr listed $section
            } elseif {$section eq "partially unannotated" && [regexp {^  (\S+)$} $line -> load]} {
                lappend faults "$load on the net of $driver has no parasitics"
            } else {
                lappend faults "cannot read the annotation report line '$line'"
            }
        }
        if {[lsort [dict keys $counts]] ne {{partially unannotated} unannotated} || $counts ne $listed} {
            lappend faults "the annotation report counts $counts drivers and lists $listed"
        } elseif {[dict get $counts "partially unannotated"] > 0} {
            lappend faults "[dict get $counts {partially unannotated}] drivers have parasitics on part of their net only"
        }
        set bare [expr {[dict exists $listed unannotated] ? [dict get $listed unannotated] : 0}]

        # Judge the worst setup and hold path, and count every failing end point
        set figures {}
        foreach {side kind} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} {
                lappend faults "no $kind path is timed"
                continue
            }
            # Read the path before the next search, which frees it
            set slack [sta::time_sta_ui [$path slack]]
            set arrival [sta::time_sta_ui [$path data_arrival_time]]
            set required [sta::time_sta_ui [$path data_required_time]]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [$path pin]]
            set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
            if {abs($slack - $worst) > 1e-6} {
                lappend faults [format "worst %s path %.4f ns against the worst slack %.4f ns" $kind $slack $worst]
            }
            set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max -1e-9]]
            puts [format "Check %s: worst %s slack %+.4f ns, arrival %.4f ns, required %.4f ns, from %s to %s, %d failing end points" \
                $name $kind $slack $arrival $required $start $end $failing]
            if {$slack < 0.0} {
                lappend faults [format "%s slack %.4f ns at %s" $kind $slack $end]
            }
            lappend figures [format "%s %+.4f ns" $kind $slack]
        }
        finish_check $name $faults "[join $figures {, }], every driver with parasitics but the $bare on port nets or on no load"
    }

    model_flat {
        # Time the flat chip at the corner, as the model was written
        set corner $::env(VIEWS_CORNER)
        puts "Check liberty $corner: timing the flat chip"
        read_final_layout $corner
        read_spef $views/persimmon_$corner.spef
        read_constraints $::env(FLOW_CONSTRAINTS)/func.sdc
        set_propagated_clock [all_clocks]
        set file [open $check_dir/liberty_flat_$corner.tsv w]
        foreach {port direction clock} $model_arcs {
            foreach side {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
                } else {
                    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
                }
                set end [lindex $ends 0]
                if {$end eq ""} {
                    error "no $side path through port $port"
                }
                if {$direction eq "input"} {
                    set figure [sta::time_sta_ui [$end slack]]
                } else {
                    set figure [sta::time_sta_ui [$end data_arrival_time]]
                }
                puts $file [format "%s\t%s\t%.4f" $port $side $figure]
            }
        }
        close $file
        puts "Check liberty $corner: flat figures written to $check_dir/liberty_flat_$corner.tsv"
    }

    model {
        set corner $::env(VIEWS_CORNER)
        set model $::env(VIEWS_MODEL)
        puts "Check liberty $corner: timing $model in a top of its own"

        # Write a top that holds the model and passes every port through
        set ports {}
        set file [open $views/persimmon.v]
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s} $line]} {
                lappend ports [string trim $line]
            } elseif {[regexp {^\s*(wire|assign|sg13g2|RM_)} $line]} {
                break
            }
        }
        close $file
        set names {}
        foreach declaration $ports {
            lappend names [string trimright [lindex $declaration end] {;}]
        }
        set top $check_dir/model_top_$corner.v
        set file [open $top w]
        puts $file "module persimmon_model ([join $names {, }]);"
        foreach declaration $ports {
            puts $file "  $declaration"
        }
        puts $file "  persimmon u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
        puts $file "endmodule"
        close $file
        read_liberty $model
        read_verilog $top
        link_design persimmon_model

        # Take the functional constraints that name only ports and the port clocks
        # Lines that name pins, cells or nets inside the chip, or a clock generated there, have
        # nothing to hold on to in the model.
        set file [open $views/persimmon_func.sdc]
        set text [string map [list "\\\n" " "] [read $file]]
        close $file
        set generated {}
        foreach line [split $text "\n"] {
            if {[regexp {^create_generated_clock .*-name (\S+)} $line -> name]} {
                lappend generated $name
            }
        }
        set kept 0
        set dropped 0
        set delayed_outputs {}
        foreach line [split $text "\n"] {
            set line [string trim $line]
            if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
                continue
            }
            set inside [regexp {get_pins|get_cells|get_nets} $line]
            foreach name $generated {
                if {[regexp "\\m$name\\M" $line]} {
                    set inside 1
                }
            }
            if {$inside} {
                incr dropped
                continue
            }
            if {[regexp {^set_output_delay .*get_ports \{([^\}]+)\}} $line -> port]} {
                lappend delayed_outputs $port
            }
            eval $line
            incr kept
        }
        puts "Check liberty $corner: $kept constraint lines of the ports taken, $dropped inside the chip left out"

        # Give each checked output that lost its forwarded clock a zero delay on the model's clock
        foreach {port direction clock} $model_arcs {
            if {$direction eq "output" && $port ni $delayed_outputs} {
                set_output_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
            }
        }

        # Compare the model's figures with the flat chip's
        set flat {}
        set file [open $check_dir/liberty_flat_$corner.tsv]
        while {[gets $file line] >= 0} {
            lassign [split $line \t] port side figure
            dict set flat $port,$side $figure
        }
        close $file
        set faults {}
        set largest 0.0
        foreach {port direction clock} $model_arcs {
            foreach side {max min} {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
                    set kind [expr {$side eq "max" ? "setup slack" : "hold slack"}]
                } else {
                    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
                    set kind [expr {$side eq "max" ? "late arrival" : "early arrival"}]
                }
                set end [lindex $ends 0]
                if {$end eq ""} {
                    lappend faults "$port: the model has no $kind on $clock"
                    continue
                }
                if {$direction eq "input"} {
                    set figure [sta::time_sta_ui [$end slack]]
                } else {
                    set figure [sta::time_sta_ui [$end data_arrival_time]]
                }
                set reference [dict get $flat $port,$side]
                set difference [expr {$figure - $reference}]
                set largest [expr {max($largest, abs($difference))}]
                set verdict ok
                if {abs($difference) > $model_tolerance} {
                    set verdict FAIL
                    lappend faults [format "%s %s: model %.4f ns, flat chip %.4f ns" $port $kind $figure $reference]
                }
                puts [format "Check liberty %s: %-12s %-13s on %-7s model %9.4f flat %9.4f difference %+.4f %s" \
                    $corner $port $kind $clock $figure $reference $difference $verdict]
            }
        }
        finish_check "liberty $corner" $faults [format "%d figures within %.3f ns of the flat chip, largest difference %.4f ns" \
            [expr {[llength $model_arcs] / 3 * 2}] $model_tolerance $largest]
    }

    default {
        error "VIEWS_CHECK $check is none of lef, netlist, sdc_source, sdc_view, slack, model_flat, model"
    }
}
