# Corners and inputs of the hand-off views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set layout $::env(VIEWS_LAYOUT)
set views $::env(VIEWS_DIR)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The bond pads are the project's, generated from the kit's PCell
lappend cell_lefs $::env(BOND_PAD_LEF)

# Timing views at the typical corner
set typ_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]

# Hand-off corners and their libraries; the fast one takes the SRAMs' -55 C views
set view_corners [dict create \
    slow_1p08V_125C $slow_libs \
    typ_1p20V_25C $typ_libs \
    fast_1p32V_m40C $fast_libs]

proc corner_libs {corner} {
    global view_corners
    if {![dict exists $view_corners $corner]} {
        error "corner $corner is none of [dict keys $view_corners]"
    }
    return [dict get $view_corners $corner]
}

# Cells without function or timing views, left out of the netlists
set physical_cells {sg13g2_Corner sg13g2_Filler* sg13g2_fill_* persimmon_bond_pad}

# Read the kit's physical views, one corner's timing views and the final layout
# The layout comes from the database, or from the DEF for a session that cannot read it.
proc read_final_layout {corner {format odb}} {
    global tech_lef cell_lefs layout
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    if {$format eq "odb"} {
        read_db $layout.odb
    } else {
        read_def $layout.def
    }
}
