# Database and netlist of the spliced ECO layout

source [file join [file dirname [info script]] metal_common.tcl]

foreach lib $slow_libs {
    read_liberty $lib
}
read_metal_layout $::env(METAL_CHECK_DEF)

# Write them beside the final DEF, without the cells that have no function
set output $::env(METAL_OUTPUT)
write_db $output.odb
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* persimmon_bond_pad} $output.v
puts "Netlist: $output.odb and $output.v written"
