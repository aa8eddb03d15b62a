# Metal-only ECO: routing rules and antennas on the spliced layout

source [file join [file dirname [info script]] metal_common.tcl]

set reports $::env(METAL_CHECK_DIR)
file mkdir $reports
read_metal_layout $::env(METAL_CHECK_DEF)

# Check every wire against the rules, the spliced ones beside the held ones
detailed_route -check_only -output_drc $reports/drc.rpt -verbose 1
set violations 0
set report [open $reports/drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report

# Check the antennas of every net
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Check: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
    error "the spliced layout has $violations routing and $antennas antenna violations"
}
