# Clock tree, routing and final views

include tools/route_tools.mk

TREE_DB := $(FLOW_BUILD)/cts/tree.odb
CTS_DB := $(FLOW_BUILD)/cts/persimmon.odb
ROUTE_DB := $(FLOW_BUILD)/route/persimmon.odb
ECO_DB := $(FLOW_BUILD)/eco/persimmon.odb
FINAL_DB := $(FLOW_BUILD)/final/persimmon.odb
FINAL_DEF := $(FLOW_BUILD)/final/persimmon.def
FINAL_NETLIST := $(FLOW_BUILD)/final/persimmon.v
BOND_PAD_DIR := $(FLOW_BUILD)/final/bond_pad
BOND_PAD_LEF := $(BOND_PAD_DIR)/persimmon_bond_pad.lef
BOND_PAD_GDS := $(BOND_PAD_DIR)/persimmon_bond_pad.gds
export BOND_PAD_LEF BOND_PAD_GDS
ROUTE_SETTINGS := $(FLOW_SETTINGS) flow/scenes.tcl flow/clock_tree.tcl flow/route.mk tools/route_tools.mk

.PHONY: cts route eco final bond-pad signoff-route

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DEF)
bond-pad: $(BOND_PAD_LEF)

$(STAMPS)/tree.sum: $(PLACED_DB) $(CONSTRAINTS) flow/cts.tcl $(ROUTE_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/cts.sum: $(TREE_DB) $(CONSTRAINTS) flow/cts_repair.tcl $(ROUTE_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/route.sum: $(CTS_DB) $(CONSTRAINTS) flow/route.tcl $(ROUTE_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/eco.sum: $(ROUTE_DB) $(CONSTRAINTS) flow/eco.tcl $(ROUTE_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/final.sum: $(ECO_DB) $(BOND_PAD_LEF) $(CONSTRAINTS) flow/finish.tcl $(ROUTE_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/bond_pad.sum: scripts/bond_pad.py flow/route.mk tools/gds_tools.mk flow-force
	$(content_stamp)

# Clock tree with the divided clocks balanced against it
$(TREE_DB): $(STAMPS)/tree.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/cts.tcl,$(@D)/tree.log) > /dev/null || { tail -30 $(@D)/tree.log; exit 1; }
	@grep -h "^Clock\|^Stage" $(@D)/tree.log | grep -v removed

# Timing repair behind the tree
$(CTS_DB): $(STAMPS)/cts.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/cts_repair.tcl,$(@D)/cts.log) > /dev/null || { tail -30 $(@D)/cts.log; exit 1; }
	@grep -h "^Clock\|^Repair\|^Scene\|^Stage" $(@D)/cts.log | grep -v removed

# Global and detailed routing
$(ROUTE_DB): $(STAMPS)/route.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/route.tcl,$(@D)/route.log) > /dev/null || { tail -30 $(@D)/route.log; exit 1; }
	@grep -h "^Route\|^Scene\|^Stage" $(@D)/route.log

# Hold cells on the extracted routed layout
$(ECO_DB): $(STAMPS)/eco.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/eco.tcl,$(@D)/eco.log) > /dev/null || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -h "^Eco\|^Scene\|^Stage" $(@D)/eco.log

# Bond pad from the kit's PCell, its layout and abstract
$(BOND_PAD_LEF) $(BOND_PAD_GDS) &: $(STAMPS)/bond_pad.sum
	@mkdir -p $(BOND_PAD_DIR)
	$(call bond_pad_command,$(BOND_PAD_DIR)) > $(BOND_PAD_DIR)/bond_pad.log 2>&1 || { tail -10 $(BOND_PAD_DIR)/bond_pad.log; exit 1; }
	@grep -h "^Bond pad" $(BOND_PAD_DIR)/bond_pad.log

# Fillers, checks and the final database, DEF and netlist
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/final.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/finish.tcl,$(@D)/finish.log) > /dev/null || { tail -30 $(@D)/finish.log; exit 1; }
	@grep -h "^Final\|^Scene\|^Stage" $(@D)/finish.log

# Sign-off checks of the routed layout
signoff-route: $(FINAL_DEF)
	$(call route_signoff_command,$(FLOW_BUILD)/signoff/route1)
