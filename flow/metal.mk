# Release 1.4.1: a metal-only ECO on the routed 1.4 layout

include tools/metal_tools.mk

# Base layout, build folder and the script that makes the change
METAL_BASE ?= $(FLOW_BUILD)/spare/final/persimmon
METAL_BUILD ?= $(FLOW_BUILD)/metal
METAL_EDIT ?= flow/metal_eco.tcl
METAL_BASE_DIR = $(dir $(METAL_BASE))
METAL_BASE_CHAINS ?= $(FLOW_BUILD)/spare/global/scan_chains.tsv
METAL_BOND_PAD_LEF = $(METAL_BASE_DIR)bond_pad/persimmon_bond_pad.lef
export METAL_BASE METAL_BUILD METAL_BASE_CHAINS METAL_BOND_PAD_LEF

METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_PATCHED_DEF := $(METAL_BUILD)/eco/persimmon.def
METAL_CHANGED := $(METAL_BUILD)/eco/changed_nets.txt
METAL_CHAINS := $(METAL_BUILD)/eco/scan_chains.tsv
METAL_ROUTED_DEF := $(METAL_BUILD)/route/persimmon.def
METAL_LAYOUT := $(METAL_BUILD)/final/persimmon
METAL_DEF := $(METAL_LAYOUT).def
METAL_NETLIST := $(METAL_LAYOUT).v
METAL_GDS := $(METAL_LAYOUT).gds
METAL_SETTINGS := flow/metal_common.tcl flow/metal_def.tcl flow/common.tcl flow/plan.tcl flow/metal.mk tools/route_tools.mk tools/metal_tools.mk

.PHONY: metal-route metal metal-gds metal-gds-layers metal-gds-layers-bad metal-checks-bad metal-trial metal-src \
    metal-synth metal-equiv-final metal-leaf metal-leaf-bad metal-signoff metal-views metal-picture metal-drc-extra \
    metal-drc-extra-report metal-bench metal-frozen-bench metal-power

# Release 1.4.1 sources: a copy of 1.4's with the change, its model and its test
# The copy depends on 1.4's files themselves, so that making it never remakes release 1.4.
METAL_SRC := $(METAL_BUILD)/src
METAL_SOURCES := $(METAL_SRC)/sources.sum
METAL_PATCHES := metal/rtl.patch metal/model.patch metal/tb.patch
METAL_DESIGN := metal/design.json
METAL_SIGNOFF_CONFIG := signoff/persimmon_metal.toml
METAL_SIGNOFF_OUT := $(METAL_BUILD)/signoff/persimmon_metal
METAL_BASE_SOURCES := $(wildcard $(SPARE_SRC)/rtl/*.sv $(SPARE_SRC)/tb/*.sv $(SPARE_SRC)/model/*.py)

metal-src: $(METAL_SOURCES)

$(METAL_STAMPS)/metal_src.sum: $(METAL_BASE_SOURCES) $(METAL_PATCHES) flow/metal.mk flow-force
	@test -f $(SPARE_SOURCES) || { echo "metal-src: no release 1.4 sources in $(SPARE_SRC), make spare-src first"; exit 1; }
	$(content_stamp)

$(METAL_SOURCES): $(METAL_STAMPS)/metal_src.sum
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/model $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	    echo "Patch: $$patch"; \
	    patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@cd $(METAL_SRC) && sha256sum rtl/*.sv tb/*.sv model/*.py > $(notdir $@)

# The flow's own stages on the 1.4.1 sources, in a folder of their own
# Their stage and stamp names would meet the ECO's in the ECO's folder. The equivalence checker is
# held to the ECO's cores, and so are the views.
METAL_FLOW_BUILD := $(METAL_BUILD)/flow
METAL_MAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(ROUTE_THREADS) FLOW_BUILD=$(METAL_FLOW_BUILD) \
    FLOW_DESIGN=$(METAL_DESIGN) FLOW_CONSTRAINTS=constraints FLOW_GRADE_PLAN="lp/plan.tcl spare/plan.tcl" \
    SIGNOFF_CONFIG=$(METAL_SIGNOFF_CONFIG) CLOCK_BUILD=$(FLOW_BUILD) METAL_EQUIV_CORES=$(ROUTE_CORES) VIEWS_CORES=$(ROUTE_CORES)

# Synthesis of the 1.4.1 RTL, the reference of the final netlist's equivalence
metal-synth: $(METAL_SOURCES) $(METAL_DESIGN)
	$(METAL_MAKE) synth

# The final netlist against the 1.4.1 RTL, through the synthesized one
# The check reads a copy of the netlist in which the spare flop has its register's name. The flow's
# check waits for a placed database of its own build folder, which the ECO has not, so the empty
# PLACED_DB takes that prerequisite away.
METAL_NAMED_NETLIST := $(METAL_LAYOUT)_named.v
metal-equiv-final: $(METAL_NETLIST) metal-synth
	tclsh flow/metal_names.tcl $(METAL_FLOW_BUILD)/synth/persimmon.v $(METAL_NETLIST) $(METAL_NAMED_NETLIST)
	$(METAL_MAKE) equiv PLACED_DB= EQUIV_NETLIST=$(METAL_NAMED_NETLIST) EQUIV_DIR=$(METAL_BUILD)/equiv_final

metal-route: $(METAL_ROUTED_DEF)
metal: $(METAL_DEF)
metal-gds: $(METAL_GDS)

$(METAL_STAMPS)/eco.sum: $(METAL_BASE).def $(METAL_BASE_CHAINS) $(METAL_EDIT) $(METAL_SETTINGS) flow-force
	$(content_stamp)

$(METAL_STAMPS)/route.sum: $(METAL_PATCHED_DEF) $(METAL_CHANGED) flow/metal_route.tcl $(METAL_SETTINGS) flow-force
	$(content_stamp)

$(METAL_STAMPS)/final.sum: $(METAL_BASE).def $(METAL_PATCHED_DEF) $(METAL_ROUTED_DEF) $(METAL_CHANGED) \
    flow/metal_splice.tcl flow/metal_nets.tcl flow/metal_check.tcl flow/metal_netlist.tcl tools/metal_wiring.tcl \
    $(METAL_SETTINGS) flow-force
	$(content_stamp)

$(METAL_STAMPS)/gds.sum: $(METAL_DEF) $(METAL_BASE_DIR)bond_pad/persimmon_bond_pad.gds scripts/gds_merge.py scripts/gds_fill.py \
    flow/metal.mk tools/gds_tools.mk flow-force
	$(content_stamp)

# The change on the base layout, with the changed nets' wires taken off, and the scan chains
$(METAL_PATCHED_DEF) $(METAL_CHANGED) $(METAL_CHAINS) &: $(METAL_STAMPS)/eco.sum
	@mkdir -p $(@D)
	$(call route_layout_command,$(METAL_EDIT),$(@D)/eco.log) > /dev/null || { tail -30 $(@D)/eco.log; exit 1; }
	@grep -h "^Eco\|^Trial" $(@D)/eco.log

# The changed nets routed in a scratch session that holds every other net
$(METAL_ROUTED_DEF): $(METAL_STAMPS)/route.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/metal_route.tcl,$(@D)/route.log) > /dev/null || { tail -30 $(@D)/route.log; exit 1; }
	@grep -h "^Route" $(@D)/route.log

# Their wiring spliced into the patched layout, then every net, the rules and the opens checked
# The spliced DEF becomes the final one, with its database and netlist, only once every check has passed.
$(METAL_DEF) $(METAL_NETLIST) $(METAL_LAYOUT).odb &: $(METAL_STAMPS)/final.sum
	@mkdir -p $(@D)
	tclsh flow/metal_splice.tcl $(METAL_PATCHED_DEF) $(METAL_ROUTED_DEF) $(METAL_CHANGED) $(@D)/spliced.def
	tclsh flow/metal_nets.tcl $(METAL_BASE).def $(@D)/spliced.def $(METAL_CHANGED) $(@D)/nets.tsv
	METAL_CHECK_DEF=$(@D)/spliced.def METAL_CHECK_DIR=$(@D) $(call route_layout_command,flow/metal_check.tcl,$(@D)/check.log) \
	    > /dev/null || { grep -h "^Check" $(@D)/check.log; tail -5 $(@D)/check.log; exit 1; }
	@grep -h "^Check" $(@D)/check.log
	$(call metal_wiring_command,$(@D)/spliced.def,$(@D)/wiring.log) > /dev/null || { tail -20 $(@D)/wiring.log; exit 1; }
	@grep -h "^Wiring" $(@D)/wiring.log
	METAL_CHECK_DEF=$(@D)/spliced.def METAL_OUTPUT=$(METAL_LAYOUT) \
	    $(call route_layout_command,flow/metal_netlist.tcl,$(@D)/netlist.log) > /dev/null || { tail -20 $(@D)/netlist.log; exit 1; }
	cp $(METAL_BASE_DIR)keepout.txt $(@D)/keepout.txt
	mv $(@D)/spliced.def $(METAL_DEF)

# GDS with the seal ring, bond pads and fill, as for the base
$(METAL_GDS): $(METAL_STAMPS)/gds.sum
	@mkdir -p $(@D)/gds
	$(call route_seal_ring_command,$(shell awk '/^DIEAREA/ {print $$7 / 1000}' $(METAL_DEF)),$(@D)/gds/sealring.gds) \
	    > $(@D)/gds/sealring.log 2>&1 || { tail -10 $(@D)/gds/sealring.log; exit 1; }
	$(route_python) scripts/gds_merge.py $(METAL_DEF) $(@D)/gds/sealring.gds $(METAL_BASE_DIR)bond_pad $(@D)/gds/merged.gds \
	    > $(@D)/gds/merge.log 2>&1 || { tail -10 $(@D)/gds/merge.log; exit 1; }
	@grep -h "^Merge" $(@D)/gds/merge.log
	$(route_python) scripts/gds_fill.py $(@D)/gds/merged.gds $@ --keepout $$(cat $(@D)/keepout.txt) --jobs $(ROUTE_THREADS) \
	    > $(@D)/gds/fill.log 2>&1 || { tail -10 $(@D)/gds/fill.log; exit 1; }
	@grep -h "^Fill" $(@D)/gds/fill.log

# Masks that differ between the base and the ECO GDS; fails on any base layer, and on Metal5 and
# the top metals, which the ECO holds
METAL_HELD_MASKS := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
metal-gds-layers: $(METAL_GDS)
	$(route_python) scripts/gds_layers.py $(METAL_BASE).gds $(METAL_GDS) --report $(METAL_BUILD)/final/gds_layers.tsv \
	    --held $(METAL_HELD_MASKS) --threads $(ROUTE_THREADS) > $(METAL_BUILD)/final/gds_layers.log 2>&1 \
	    || { grep -h "^Layers: .*differs\|^Layers: masks\|^Layers: FAIL" $(METAL_BUILD)/final/gds_layers.log; tail -3 $(METAL_BUILD)/final/gds_layers.log; exit 1; }
	@grep -h "^Layers: .*differs\|^Layers: masks\|^Layers: PASS" $(METAL_BUILD)/final/gds_layers.log

# Slew, skew and hold of the clock leaf that the flop joined, before and after the change
# Each layout and corner is extracted in a session of its own. The check fails where the leaf's
# clock slew passes the sign-off's 150 ps at the typical corner, or where a path into or out of
# its registers misses hold.
METAL_SITES := $(METAL_BUILD)/eco/sites.tsv
METAL_LEAF_DIR := $(METAL_BUILD)/final/leaf
METAL_LEAF_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
METAL_LEAF_SLEW_PS := 150
metal-leaf: $(METAL_DEF)
	@mkdir -p $(METAL_LEAF_DIR)
	@for layout in base:$(METAL_BASE).def final:$(METAL_DEF); do \
	    for corner in slow typ fast; do \
	        name=$${layout%%:*}_$$corner; \
	        METAL_LEAF_DEF=$${layout#*:} METAL_LEAF_SITES=$(METAL_SITES) METAL_LEAF_CORNER=$$corner \
	        METAL_LEAF_RULES=$(METAL_LEAF_RULES) METAL_LEAF_REPORT=$(METAL_LEAF_DIR)/$$name.tsv \
	            $(call route_timing_command,flow/metal_leaf.tcl,$(METAL_LEAF_DIR)/$$name.log) \
	            || { tail -5 $(METAL_LEAF_DIR)/$$name.log; exit 1; }; \
	        grep -h "^Leaf: .* corner" $(METAL_LEAF_DIR)/$$name.log | sed "s/^Leaf:/Leaf $${layout%%:*}:/"; \
	        grep -h "^Leaf: worst" $(METAL_LEAF_DIR)/$$name.log | sed "s/^Leaf:/Leaf $${layout%%:*}:/"; \
	    done; \
	done
	@$(call metal_leaf_judge,$(METAL_LEAF_DIR))

# Judge the leaf's tables in folder $(1): clock slew at the typical corner, hold at every corner
metal_leaf_judge = awk -F'\t' '$$1 == "typ" && $$3 > $(METAL_LEAF_SLEW_PS) {bad = 1; \
        print "Leaf: FAIL, clock slew of " $$2 " is " $$3 " ps at the typical corner"} \
    $$1 != "corner" {for (column = 6; column <= 7; column++) if ($$column != "none" && $$column < 0) {bad = 1; \
        print "Leaf: FAIL, hold of " $$2 " misses by " $$column " ns at the " $$1 " corner"}} \
    END {if (bad) exit 1; print "Leaf: PASS, clock slew within $(METAL_LEAF_SLEW_PS) ps and hold met into and out of every register of the leaf"}' \
    $(1)/final_slow.tsv $(1)/final_typ.tsv $(1)/final_fast.tsv

# The judgement on faulty copies of the tables of make metal-leaf: a slew over the limit, and a hold miss
metal-leaf-bad:
	@test -f $(METAL_LEAF_DIR)/final_typ.tsv || { echo "Leaf test: no tables in $(METAL_LEAF_DIR), make metal-leaf first"; exit 1; }
	@mkdir -p $(METAL_FAULTS)/leaf_slew $(METAL_FAULTS)/leaf_hold
	@cp $(METAL_LEAF_DIR)/final_*.tsv $(METAL_FAULTS)/leaf_slew/
	@cp $(METAL_LEAF_DIR)/final_*.tsv $(METAL_FAULTS)/leaf_hold/
	@awk -F'\t' -v OFS='\t' 'NR == 2 {$$3 = $(METAL_LEAF_SLEW_PS) + 0.1} {print}' $(METAL_LEAF_DIR)/final_typ.tsv \
	    > $(METAL_FAULTS)/leaf_slew/final_typ.tsv
	@awk -F'\t' -v OFS='\t' 'NR == 2 {$$6 = -0.001} {print}' $(METAL_LEAF_DIR)/final_fast.tsv > $(METAL_FAULTS)/leaf_hold/final_fast.tsv
	@for fault in slew hold; do \
	    if $(call metal_leaf_judge,$(METAL_FAULTS)/leaf_$$fault); then \
	        echo "Leaf test: FAIL, the judgement passed a $$fault fault"; exit 1; \
	    fi; \
	done
	@echo "Leaf test: PASS, the judgement fails on a slew over $(METAL_LEAF_SLEW_PS) ps and on a hold miss"

# The comparison on a copy of the base GDS with one standard cell moved: it must fail on the base masks
METAL_FAULTS = $(METAL_BUILD)/faults
metal-gds-layers-bad:
	@mkdir -p $(METAL_FAULTS)
	$(route_python) tests/metal/move_cell.py $(METAL_BASE).gds $(METAL_FAULTS)/moved_cell.gds
	@status=0; \
	$(route_python) scripts/gds_layers.py $(METAL_BASE).gds $(METAL_FAULTS)/moved_cell.gds --threads $(ROUTE_THREADS) \
	    > $(METAL_FAULTS)/gds_layers.log 2>&1 || status=$$?; \
	grep -h "^Layers: masks\|^Layers: FAIL\|^Layers: PASS" $(METAL_FAULTS)/gds_layers.log; \
	if [ $$status = 1 ] && grep -q "^Layers: FAIL, base layers changed: Activ .*GatPoly .*Cont " $(METAL_FAULTS)/gds_layers.log; then \
	    echo "Layers test: PASS, the moved cell fails the comparison on its base masks"; \
	else \
	    echo "Layers test: FAIL, the comparison exited $$status without naming Activ, GatPoly and Cont"; exit 1; \
	fi

# The checks of the final DEF on faulty copies of it: a held net's wire moved, a changed net shorted
# to a held one, and a changed net left open. Each must fail.
metal-checks-bad: $(METAL_DEF)
	@mkdir -p $(METAL_FAULTS)
	@for kind in moved short open; do \
	    tclsh tests/metal/def_faults.tcl $$kind $(METAL_DEF) $(METAL_CHANGED) $(METAL_FAULTS)/$$kind.def || exit 1; \
	done
	@if tclsh flow/metal_nets.tcl $(METAL_BASE).def $(METAL_FAULTS)/moved.def $(METAL_CHANGED) $(METAL_FAULTS)/nets.tsv \
	    > $(METAL_FAULTS)/nets.log 2>&1 || ! grep -q "^Nets: FAIL, net .* not a changed net" $(METAL_FAULTS)/nets.log; then \
	    echo "Checks test: FAIL, the net comparison passed a moved held wire"; exit 1; \
	fi
	@grep -h "^Nets: FAIL, net" $(METAL_FAULTS)/nets.log
	@if METAL_CHECK_DEF=$(METAL_FAULTS)/short.def METAL_CHECK_DIR=$(METAL_FAULTS)/short \
	    $(call route_layout_command,flow/metal_check.tcl,$(METAL_FAULTS)/check.log) > /dev/null \
	    || ! grep -q "^Check: [1-9][0-9]* routing violations" $(METAL_FAULTS)/check.log; then \
	    echo "Checks test: FAIL, the rule check passed a short"; exit 1; \
	fi
	@grep -h "^Check" $(METAL_FAULTS)/check.log
	@if $(call metal_wiring_command,$(METAL_FAULTS)/open.def,$(METAL_FAULTS)/wiring.log) > /dev/null \
	    || ! grep -q "^Wiring: [1-9][0-9]* faults" $(METAL_FAULTS)/wiring.log; then \
	    echo "Checks test: FAIL, the wiring check passed an open net"; exit 1; \
	fi
	@grep -h "^Wiring" $(METAL_FAULTS)/wiring.log
	@echo "Checks test: PASS, each check fails on its faulty copy"

# Trial of the stages on a layout without spares: two tie inputs moved to other tie cells
METAL_TRIAL_BASE ?= $(FLOW_BUILD)/lp/final/persimmon
METAL_TRIAL_BUILD ?= $(FLOW_BUILD)/metal_trial
metal-trial:
	$(MAKE) --no-print-directory metal-gds-layers metal-checks-bad METAL_EDIT=tests/metal/tie_swap.tcl \
	    METAL_BASE=$(METAL_TRIAL_BASE) METAL_BUILD=$(METAL_TRIAL_BUILD) METAL_BASE_CHAINS=$(FLOW_BUILD)/lp/global/scan_chains.tsv

# The whole sign-off of the ECO layout, then the project's own checks on it
METAL_OWN = CLOCK_DEF=$(METAL_DEF) CLOCK_OUT=$(METAL_BUILD)/final KEEPOUT_GDS=$(METAL_GDS)
METAL_DFT = DFT_LAYOUT=$(METAL_LAYOUT) DFT_RCX_RULES=$(CLOCK_RCX_SLOW) DFT_BUILD=$(METAL_BUILD)/dft DFT_CHAIN_LIST=$(METAL_CHAINS)
metal-signoff: $(METAL_GDS) $(METAL_SOURCES) metal-synth
	@status=0; \
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(METAL_MAKE) clock-skew shift-stagger capture-skew check-keepout $(METAL_OWN) || status=1; \
	$(METAL_MAKE) scan-shift four-state shift-ir $(METAL_DFT) || status=1; \
	$(METAL_MAKE) bist-fault $(METAL_DFT) || status=1; \
	$(MAKE) --no-print-directory metal-frozen-bench metal-gds-layers metal-leaf || status=1; \
	exit $$status

# The unpatched 1.4 testbench on the 1.4.1 RTL and both netlists
metal-frozen-bench: $(METAL_SOURCES) $(METAL_NETLIST) metal-synth
	signoff run $(METAL_SIGNOFF_CONFIG) -D design=metal/design_frozen_bench.json --only design,bench,gatesim \
	    --out $(METAL_BUILD)/signoff/frozen_bench -j $(SIGNOFF_CORES)

# Testbench on the 1.4.1 RTL, and power at the steady read on the routed layout
metal-bench: $(METAL_SOURCES)
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(METAL_BUILD)/signoff/bench -j $(SIGNOFF_CORES)
metal-power: $(METAL_DEF) $(METAL_SOURCES)
	signoff run $(METAL_SIGNOFF_CONFIG) --only power --out $(METAL_BUILD)/signoff/power -j $(SIGNOFF_CORES)

# Hand-off views with every read-back check
metal-views: $(METAL_GDS)
	$(METAL_MAKE) views VIEWS_LAYOUT=$(METAL_LAYOUT) VIEWS_DIR=$(METAL_BUILD)/views

# Picture of the GDS
metal-picture: $(METAL_GDS)
	$(route_python) scripts/layout_picture.py $(METAL_GDS) $(METAL_LAYOUT).png

# The kit's extra DRC rules on the GDS, in the background on the first of the ECO's cores, and their result
comma := ,
METAL_DRC_EXTRA = DRC_EXTRA_GDS=$(METAL_GDS) DRC_EXTRA_DIR=$(METAL_BUILD)/drc_extra \
    DRC_EXTRA_CORE=$(firstword $(subst -, ,$(subst $(comma), ,$(ROUTE_CORES))))
metal-drc-extra: $(METAL_GDS)
	$(MAKE) --no-print-directory drc-extra $(METAL_DRC_EXTRA)
metal-drc-extra-report:
	$(MAKE) --no-print-directory drc-extra-report $(METAL_DRC_EXTRA)
