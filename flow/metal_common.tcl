# Shared steps of the metal-only ECO stages

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] metal_def.tcl]

set metal $::env(METAL_BUILD)

# Metal layers that changed nets may use; Metal5 and the top metals keep their masks
set metal_layers Metal2-Metal4

# Read a layout from its DEF with the kit's views and the bond pad
# The ECO stages pass the layout on as DEF only: the scratch sessions that hold nets as special
# wiring must start from a DEF, and a database read back there was seen to crash.
proc read_metal_layout {def} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $::env(METAL_BOND_PAD_LEF)
    read_def $def
}

# Every cell and its master, place and orientation, to prove that routing added or moved none
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
