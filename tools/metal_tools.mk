# Tool command lines of the metal-only ECO

# Opens of a spliced layout by laypnr's own wiring check: $(1) is the DEF, $(2) the log
metal_wiring_command = METAL_CHECK_DEF=$(1) $(call route_layout_command,tools/metal_wiring.tcl,$(2))

# The equivalence checker on the ECO's cores, where METAL_EQUIV_CORES names them
# The flow's own command holds it to the first cores of the machine. The ECO's final netlist against
# the 1.4.1 synthesis takes the checker over its usual five minutes (about 330 s on four cores in
# run 24, undecided at 300 s), so the ECO's jobs get 1,500 s.
ifdef METAL_EQUIV_CORES
equiv_command = (cd $(1) && taskset -c $(METAL_EQUIV_CORES) eqcheck --config $(2).yaml > $(2).log 2>&1)
equiv_job_command = sed -e 's|@KIT@|$(TOOLS_KIT)|g' -e 's|@THREADS@|$(FLOW_THREADS)|' \
    -e 's|^budget_wall_s: .*|budget_wall_s: 1500|' tools/$(2).yaml > $(1)/$(2).yaml
endif
