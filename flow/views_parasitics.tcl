# Parasitics of the final layout at one corner

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEWS_CORNER)
file mkdir $views
read_final_layout $corner def

# Extract the routed wires from the DEF with the kit flow's rules
# In the DEF each port net joins its pad pin to the bond pad without a wire, so it gets no
# parasitics, and the pad's own view and the board load alone load it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Scale the capacitance to the corner
# The rules hold nominal values. The sign-off scales the capacitance of its one nominal
# extraction to each corner and leaves the resistance as extracted, and so does this step.
set capacitance_factors {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
set factor [dict get $capacitance_factors $corner]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $views/persimmon_$corner.spef
puts "Views $corner: parasitics $views/persimmon_$corner.spef, capacitance $factor times the nominal extraction"
