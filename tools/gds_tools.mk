# Tool command lines of the GDS stage

# The kit's seal ring generator: $(1) is the die side in um, $(2) the output GDS
route_seal_ring_command = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
    $(route_pinned) klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
    -rd width=$(1) -rd height=$(1) -rd output=$(2)

# The project's bond pad from the kit's PCell library: $(1) is the output folder
bond_pad_command = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
    $(route_pinned) klayout -n sg13g2 -zz -r scripts/bond_pad.py -rd output=$(1)

# Python with KLayout's module, for the GDS scripts and the picture
route_python = $(route_pinned) python3

# The kit's extra DRC rules, on one core: $(1) is the GDS, $(2) the output folder
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DRC_EXTRA_CORE ?= 10
drc_extra_command = taskset -c $(DRC_EXTRA_CORE) klayout -b -r $(KIT_DRC)/rule_decks/sg13g2_maximal.drc \
    -rd input=$(1) -rd report=$(2)/extra.lyrdb -rd log=$(2)/extra.log -rd topcell=persimmon \
    -rd threads=1 -rd run_mode=deep
