# Tool command lines of the metal-only ECO

# Opens of a spliced layout by laypnr's own wiring check: $(1) is the DEF, $(2) the log
metal_wiring_command = METAL_CHECK_DEF=$(1) $(call route_layout_command,tools/metal_wiring.tcl,$(2))

# The equivalence checker on the ECO's cores, where METAL_EQUIV_CORES names them
# The flow's own command holds it to the first cores of the machine.
ifdef METAL_EQUIV_CORES
equiv_command = (cd $(1) && taskset -c $(METAL_EQUIV_CORES) eqcheck --config $(2).yaml > $(2).log 2>&1)
endif
