# Persimmon-RWC layout flow

include tools/tools.mk

FLOW_BUILD ?= build
STAMPS := $(FLOW_BUILD)/stamps

# Design description, constraints folder and plan entries of a speed grade, which override these
FLOW_DESIGN ?= design.json
FLOW_CONSTRAINTS ?= constraints
FLOW_GRADE_PLAN ?=
export FLOW_BUILD FLOW_THREADS PDK_ROOT FLOW_HOME FLOW_CONSTRAINTS FLOW_GRADE_PLAN

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
CONSTRAINTS := $(sort $(wildcard $(FLOW_CONSTRAINTS)/*.sdc))
FLOW_SETTINGS := flow/common.tcl flow/plan.tcl flow/flow.mk tools/tools.mk $(FLOW_GRADE_PLAN)

SYNTH_NETLIST := $(FLOW_BUILD)/synth/persimmon.v
FLOORPLAN_DB := $(FLOW_BUILD)/floorplan/persimmon.odb
SCAN_DB := $(FLOW_BUILD)/scan/persimmon.odb
GRID_DB := $(FLOW_BUILD)/grid/persimmon.odb
GLOBAL_DB := $(FLOW_BUILD)/global/persimmon.odb
PLACED_DB := $(FLOW_BUILD)/place/persimmon.odb
PLACED_DEF := $(FLOW_BUILD)/place/persimmon.def

.PHONY: synth floorplan place check-floorplan equiv flow-force

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACED_DEF)
flow-force: ;

# Rewrite a stamp only when the sums of its inputs change, so that a stage is redone
# for new content and never for a new date alone
# Each run writes its own temporary file, so that runs side by side that check one stamp leave it
# whole, and unchanged when its content is.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out flow-force,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Stamp: $@ changed"; fi
endef

$(STAMPS)/synth.sum: $(RTL_FILES) $(FLOW_DESIGN) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk flow/flow.mk flow-force
	$(content_stamp)

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) $(CONSTRAINTS) flow/floorplan.tcl $(FLOW_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/scan.sum: $(FLOORPLAN_DB) $(CONSTRAINTS) flow/scan.tcl $(FLOW_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/grid.sum: $(SCAN_DB) $(CONSTRAINTS) flow/grid.tcl $(FLOW_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/global.sum: $(GRID_DB) $(CONSTRAINTS) flow/global_place.tcl flow/scan_chains.tcl flow/spares.tcl $(FLOW_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/place.sum: $(GLOBAL_DB) $(CONSTRAINTS) flow/detail_place.tcl $(FLOW_SETTINGS) flow-force
	$(content_stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call synth_command,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/unit_cells.rpt

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sum
	@mkdir -p $(@D)
	$(call layout_command,flow/floorplan.tcl,$(@D)/floorplan.log) > /dev/null || { tail -30 $(@D)/floorplan.log; exit 1; }
	@grep -h "^Stage" $(@D)/floorplan.log

$(SCAN_DB): $(STAMPS)/scan.sum
	@mkdir -p $(@D)
	$(call layout_command,flow/scan.tcl,$(@D)/scan.log) > /dev/null || { tail -30 $(@D)/scan.log; exit 1; }
	@grep -h "^Stage" $(@D)/scan.log

$(GRID_DB): $(STAMPS)/grid.sum
	@mkdir -p $(@D)
	$(call layout_command,flow/grid.tcl,$(@D)/grid.log) > /dev/null || { tail -30 $(@D)/grid.log; exit 1; }
	@grep -h "^Stage" $(@D)/grid.log

$(GLOBAL_DB): $(STAMPS)/global.sum
	@mkdir -p $(@D)
	$(call layout_command,flow/global_place.tcl,$(@D)/global.log) > /dev/null || { tail -30 $(@D)/global.log; exit 1; }
	@grep -h "^Stage\|^Scan" $(@D)/global.log

$(PLACED_DB) $(PLACED_DEF) &: $(STAMPS)/place.sum
	@mkdir -p $(@D)
	$(call layout_command,flow/detail_place.tcl,$(@D)/place.log) > /dev/null || { tail -30 $(@D)/place.log; exit 1; }
	@grep -h "^Stage" $(@D)/place.log

# Floorplan and scan checks on the placed design
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) openroad -threads $(FLOW_THREADS) -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/place/check_floorplan.log 2>&1 \
	    || { grep -v "^\[INFO" $(FLOW_BUILD)/place/check_floorplan.log; exit 1; }
	@grep -v "^\[INFO" $(FLOW_BUILD)/place/check_floorplan.log

# Equivalence of the placed netlist with the RTL, functional mode (scan_en low)
# Two steps join at the synthesized netlist: the RTL against it, guided by the synthesis
# stages, then it against the placed netlist. Both start from the reset with scan_en low and
# compare the same ports and macro pins, so together they prove the placed netlist equal to
# the RTL. The stages lead to the synthesized netlist only: one step from the RTL to the
# placed netlist was seen to run for an hour without an answer.
# The pads become wires in the reference, the netlists and the stages, so that the constant on
# scan_en reaches the core. The checker refuses paths through symbolic links, so it runs in
# the real path of the folder. EQUIV_SYNTH_NETLIST, EQUIV_NETLIST and EQUIV_DIR point the
# same check at other netlists and another folder.
EQUIV_DIR ?= $(FLOW_BUILD)/equiv
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NETLIST ?= $(FLOW_BUILD)/place/persimmon.v
EQUIV_REAL_DIR = $(realpath $(dir $(EQUIV_DIR)))/$(notdir $(EQUIV_DIR))
equiv: $(SYNTH_NETLIST) $(PLACED_DB)
	@test -n "$(realpath $(dir $(EQUIV_DIR)))" || { echo "equiv: no folder $(dir $(EQUIV_DIR))"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/raw $(EQUIV_DIR)/in/hints
	$(call equiv_reference_command,$(EQUIV_REAL_DIR)) > $(EQUIV_DIR)/reference.log 2>&1
	python3 tools/equiv_netlist.py $(EQUIV_DIR)/raw/ref.v $(EQUIV_DIR)/in/ref.v
	cp $(EQUIV_DIR)/raw/ref.v.boxes $(EQUIV_DIR)/in/ref.v.boxes
	python3 tools/equiv_netlist.py $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/in/synth.v
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --tie-scan-outputs
	@for file in $(FLOW_BUILD)/synth/hints/*; do \
	    case $$file in \
	        *.v) python3 tools/equiv_netlist.py $$file $(EQUIV_DIR)/in/hints/$$(basename $$file) > /dev/null || exit 1 ;; \
	        *) cp -r $$file $(EQUIV_DIR)/in/hints/ ;; \
	    esac; \
	done

# Prove the synthesized netlist against the RTL
	$(call equiv_job_command,$(EQUIV_DIR),equiv)
	$(call equiv_command,$(EQUIV_REAL_DIR),equiv) || { tail -8 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log

# Prove the placed netlist against the synthesized one
	$(call equiv_job_command,$(EQUIV_DIR),equiv_layout)
	$(call equiv_command,$(EQUIV_REAL_DIR),equiv_layout) || { tail -8 $(EQUIV_DIR)/equiv_layout.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv_layout.log
