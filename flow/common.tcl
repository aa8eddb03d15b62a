# Shared settings and steps of the layout stages

source [file join [file dirname [info script]] plan.tcl]

# Take a release's own plan entries over the shared ones, later files over earlier ones
if {[info exists ::env(FLOW_GRADE_PLAN)]} {
    foreach plan_file $::env(FLOW_GRADE_PLAN) {
        source $plan_file
    }
}

set design persimmon
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_CONSTRAINTS)/func.sdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Physical views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]

# Timing views at the slow corner
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

# Cells that repair and placement must not add
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Read the libraries of the kit
proc read_views {} {
    global tech_lef cell_lefs slow_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# Stop where a constraint names nothing
# The query commands are wrapped while the constraints are read, so that a pattern that
# matches no object ends the stage instead of dropping part of a constraint with a warning.
proc flow_checked_query {query args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    set found [uplevel 1 [list $query {*}$args]]
    set name [string map {_unchecked {}} [namespace tail $query]]
    if {"-quiet" in $options} {
        return $found
    }
    if {![llength $patterns] && ![llength $found]} {
        error "$name $args matches nothing"
    }
    foreach pattern $patterns {
        if {![llength [uplevel 1 [list $query -quiet {*}$options $pattern]]]} {
            error "$name $pattern matches nothing"
        }
    }
    return $found
}

proc read_constraints {file} {
    set queries {}
    foreach space {:: ::sta::} {
        foreach name {get_ports get_pins get_cells get_nets get_clocks} {
            if {[info commands $space$name] ne ""} {
                lappend queries $space$name
            }
        }
    }
    foreach query $queries {
        rename $query ${query}_unchecked
        proc $query {args} [format {
            return [uplevel 1 [list flow_checked_query %s {*}$args]]
        } ${query}_unchecked]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ${query}_unchecked $query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# Time scan_en as an input in the layout stages
# The functional constraints hold it low, which would leave its tree of 6,000 loads to the
# fanout limit alone; the capture mode times it against the test clock.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 2.0 -clock clk [get_ports scan_en]
}

# Set the wire values of the kit's layers
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Load the database of a stage, with its constraints
proc load_stage {stage} {
    global build design sdc_file dont_use_cells plan
    read_views
    read_db $build/$stage/$design.odb
    read_constraints $sdc_file
    free_scan_enable
    set_wire_values
    set_dont_use $dont_use_cells
    set_routing_layers -signal $plan(signal_layers) -clock $plan(signal_layers)
}

# Fail on any supply pin that is on no net
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    puts "Supplies: every supply pin is on a net"
}

# Fail on any unconstrained endpoint, unclocked register, loop or detached generated clock
# Ports that carry a forwarded clock are its source, not endpoints. Inputs without a delay
# are listed but pass: rst_n is bounded by set_max_delay instead.
proc check_constrained {stage} {
    global build
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    check_setup -verbose > $build/$stage/check_setup.rpt
    set failing {}
    set kind ""
    set file [open $build/$stage/check_setup.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $name in $sources} {
            continue
        }
        if {[regexp {unconstrained endpoint|no clock|loop|generated clock} $kind]} {
            lappend failing "$kind: $name"
        }
    }
    close $file
    if {[llength $failing]} {
        error "[llength $failing] timing points fail check_setup, such as [lrange $failing 0 4]"
    }
    puts "Constraints: every endpoint is constrained and every register clocked"
}

# Core area in square microns less the keep-out
proc usable_core_area {} {
    global plan
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$core dx]) / $dbu}]
    set height [expr {double([$core dy]) / $dbu}]
    return [expr {$width * $height - $plan(keepout) * $plan(keepout)}]
}

# Area of standard cells and of macros, in square microns
# Sort the flops of the block into those that get a scan flop and the clock generation flops
# Returns {swap {instance scan_master ...} keep {instance ...}}.
proc scan_flops {} {
    global plan
    set swap {}
    set keep {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $plan(scan_cells) $master]} {
            continue
        }
        set unscanned 0
        foreach pattern $plan(unscanned) {
            if {[string match $pattern [$inst getName]]} {
                set unscanned 1
            }
        }
        if {$unscanned} {
            lappend keep $inst
        } else {
            lappend swap $inst [dict get $plan(scan_cells) $master]
        }
    }
    return [dict create swap $swap keep $keep]
}

proc cell_areas {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# Write the stage's database, DEF, timing and area reports
proc save_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design.odb
    write_def $build/$stage/$design.def

    # Setup at the slow corner
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
        -digits 3 > $build/$stage/timing.rpt
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set wns [expr {min(0.0, $worst)}]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

    # Area and utilization
    lassign [cell_areas] cells macros
    set utilization [expr {($cells + $macros) / [usable_core_area]}]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isCore]} {
            incr count
        }
    }
    set report [open $build/$stage/area.rpt w]
    puts $report [format "standard_cells %d" $count]
    puts $report [format "standard_cell_area_um2 %.1f" $cells]
    puts $report [format "macro_area_um2 %.1f" $macros]
    puts $report [format "utilization %.4f" $utilization]
    puts $report [format "worst_slack_ns %.3f" $worst]
    puts $report [format "wns_ns %.3f" $wns]
    puts $report [format "tns_ns %.3f" $tns]
    close $report
    puts [format "Stage %s: %d cells, utilization %.1f%%, worst slack %.3f ns, WNS %.3f ns, TNS %.3f ns" \
        $stage $count [expr {100 * $utilization}] $worst $wns $tns]
}
