# Hand-off views of the final layout

include tools/views_tools.mk

# Layout that the views come from, without its suffix, and the folder they go to
# VIEWS_LAYOUT=build/other/persimmon writes them from another database, DEF and GDS.
VIEWS_LAYOUT ?= $(FLOW_BUILD)/final/persimmon
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift capture
export VIEWS_LAYOUT VIEWS_DIR

VIEWS_INPUTS := $(VIEWS_LAYOUT).odb $(BOND_PAD_LEF) flow/views_common.tcl flow/common.tcl flow/plan.tcl flow/scenes.tcl \
    flow/views.mk tools/views_tools.mk
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CHECKS := $(VIEWS_DIR)/checks

VIEWS_GDS := $(VIEWS_DIR)/persimmon.gds
VIEWS_LEF := $(VIEWS_DIR)/persimmon.lef
VIEWS_NETLISTS := $(VIEWS_DIR)/persimmon.v $(VIEWS_DIR)/persimmon_pg.v
VIEWS_LIBERTY := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/persimmon_%.lib)
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/persimmon_%.spef)
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/persimmon_%.sdc)
VIEWS_ALL := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLISTS) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC)
VIEWS_SLACK := $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_CHECKS)/slack_$(mode)_%.ok))
VIEWS_PASSED := $(VIEWS_CHECKS)/lef.ok $(VIEWS_CHECKS)/netlist.ok \
    $(VIEWS_MODES:%=$(VIEWS_CHECKS)/sdc_%.ok) $(VIEWS_CORNERS:%=$(VIEWS_CHECKS)/liberty_%.ok) $(VIEWS_SLACK)

.PHONY: views views-gds views-lef views-netlist views-liberty views-spef views-sdc check-views check-timing-model

views: $(VIEWS_ALL) check-views
	@echo "Views: $(words $(VIEWS_ALL)) views of $(VIEWS_LAYOUT) in $(VIEWS_DIR), every check passed"

views-gds: $(VIEWS_GDS)
views-lef: $(VIEWS_LEF)
views-netlist: $(VIEWS_NETLISTS)
views-liberty: $(VIEWS_LIBERTY)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)
check-views: $(VIEWS_PASSED)

# GDS with seal ring, fill and bond pads, copied so that a new layout run leaves it as it is
$(VIEWS_GDS): $(VIEWS_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# LEF abstract and both netlists
$(VIEWS_LEF) $(VIEWS_NETLISTS) &: flow/views_layout.tcl $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $(VIEWS_LEF) $(VIEWS_NETLISTS)
	$(call views_layout_command,flow/views_layout.tcl,$(VIEWS_LOGS)/layout.log) || { tail -20 $(VIEWS_LOGS)/layout.log; exit 1; }
	@grep -h "^Views" $(VIEWS_LOGS)/layout.log

# Parasitics of one corner, extracted from the DEF, each corner in a session of its own
$(VIEWS_DIR)/persimmon_%.spef: flow/views_parasitics.tcl $(VIEWS_LAYOUT).def $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $@
	VIEWS_CORNER=$* $(call views_openroad_command,flow/views_parasitics.tcl,$(VIEWS_LOGS)/parasitics_$*.log) \
	    || { rm -f $@; tail -20 $(VIEWS_LOGS)/parasitics_$*.log; exit 1; }
	@grep -h "^Views" $(VIEWS_LOGS)/parasitics_$*.log

# Timing model of one corner on its parasitics, each corner in a session of its own
# With several corners in one session, a fast model would take slow clock arrivals.
$(VIEWS_DIR)/persimmon_%.lib: $(VIEWS_DIR)/persimmon_%.spef flow/views_timing.tcl $(CONSTRAINTS) $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	@rm -f $@
	VIEWS_CORNER=$* $(call views_layout_command,flow/views_timing.tcl,$(VIEWS_LOGS)/timing_$*.log) \
	    || { rm -f $@; tail -20 $(VIEWS_LOGS)/timing_$*.log; exit 1; }
	@grep -h "^Views" $(VIEWS_LOGS)/timing_$*.log

# Constraints of one mode, written whole
$(VIEWS_DIR)/persimmon_%.sdc: flow/views_sdc.tcl $(CONSTRAINTS) $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_MODE=$* $(call views_layout_command,flow/views_sdc.tcl,$(VIEWS_LOGS)/sdc_$*.log) \
	    || { rm -f $@; tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }
	@grep -h "^Views" $(VIEWS_LOGS)/sdc_$*.log

# Checks of the views
# Each check reads its views back in a fresh session and passes only with a line
# "Check ...: pass" in its log.
views_passed = grep -h "^Check" $(1) && grep -q "^Check .*: pass" $(1)

# LEF abstract against the DEF, read with the kit's technology LEF
$(VIEWS_CHECKS)/lef.ok: $(VIEWS_LEF) $(VIEWS_LAYOUT).def scripts/check_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	VIEWS_CHECK=lef $(call views_openroad_command,scripts/check_views.tcl,$(VIEWS_CHECKS)/lef.log) \
	    || { tail -20 $(VIEWS_CHECKS)/lef.log; exit 1; }
	@$(call views_passed,$(VIEWS_CHECKS)/lef.log)
	@touch $@

# Both netlists read back, every instance against the DEF's components
$(VIEWS_CHECKS)/netlist.ok: $(VIEWS_NETLISTS) $(VIEWS_LAYOUT).def scripts/check_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@for netlist in $(VIEWS_NETLISTS); do \
	    log=$(VIEWS_CHECKS)/netlist_$$(basename $$netlist .v).log; \
	    VIEWS_CHECK=netlist VIEWS_NETLIST=$$netlist $(call views_openroad_command,scripts/check_views.tcl,$$log) \
	        || { tail -20 $$log; exit 1; }; \
	    $(call views_passed,$$log) || exit 1; \
	done
	@touch $@

# Constraints of one mode read back: the same clocks and slacks as from the source files
VIEWS_SPEF_SLOW := $(VIEWS_DIR)/persimmon_slow_1p08V_125C.spef
$(VIEWS_CHECKS)/sdc_%.ok: $(VIEWS_DIR)/persimmon_%.sdc $(VIEWS_SPEF_SLOW) $(VIEWS_LAYOUT).def $(CONSTRAINTS) scripts/check_views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	VIEWS_CHECK=sdc_source VIEWS_MODE=$* $(call views_openroad_command,scripts/check_views.tcl,$(VIEWS_CHECKS)/sdc_source_$*.log) \
	    || { tail -20 $(VIEWS_CHECKS)/sdc_source_$*.log; exit 1; }
	VIEWS_CHECK=sdc_view VIEWS_MODE=$* $(call views_openroad_command,scripts/check_views.tcl,$(VIEWS_CHECKS)/sdc_view_$*.log) \
	    || { tail -20 $(VIEWS_CHECKS)/sdc_view_$*.log; exit 1; }
	@$(call views_passed,$(VIEWS_CHECKS)/sdc_view_$*.log)
	@touch $@

# Netlist, parasitics and constraints timed together as delivered, one mode at one corner a session
# A negative setup or hold slack fails the check. $(1) is the mode, $(2) the corner.
define views_slack_rule
$(VIEWS_CHECKS)/slack_$(1)_$(2).ok: $(VIEWS_DIR)/persimmon_$(1).sdc $(VIEWS_DIR)/persimmon_$(2).spef \
    $(VIEWS_DIR)/persimmon.v scripts/check_views.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	VIEWS_CHECK=slack VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	    $$(call views_sta_command,scripts/check_views.tcl,$(VIEWS_CHECKS)/slack_$(1)_$(2).log) \
	    || { grep -h "^Check\|^Error" $(VIEWS_CHECKS)/slack_$(1)_$(2).log; exit 1; }
	@$$(call views_passed,$(VIEWS_CHECKS)/slack_$(1)_$(2).log)
	@touch $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_slack_rule,$(mode),$(corner)))))

# Timing model of one corner against the flat chip
# The flat chip is timed on the final database with the corner's parasitics, the model alone
# in a small top with the functional constraints of the ports. $(1) is the corner, $(2) the
# model, $(3) the folder of the logs.
define views_model_check
	@mkdir -p $(3)
	VIEWS_CHECK=model_flat VIEWS_CORNER=$(1) VIEWS_CHECK_DIR=$(3) \
	    $(call views_layout_command,scripts/check_views.tcl,$(3)/liberty_flat_$(1).log) \
	    || { tail -20 $(3)/liberty_flat_$(1).log; exit 1; }
	VIEWS_CHECK=model VIEWS_CORNER=$(1) VIEWS_CHECK_DIR=$(3) VIEWS_MODEL=$(2) \
	    $(call views_sta_command,scripts/check_views.tcl,$(3)/liberty_model_$(1).log) \
	    || { grep -h "^Check\|^Error" $(3)/liberty_model_$(1).log; exit 1; }
	@$(call views_passed,$(3)/liberty_model_$(1).log)
endef

$(VIEWS_CHECKS)/liberty_%.ok: $(VIEWS_DIR)/persimmon_%.lib $(VIEWS_DIR)/persimmon_%.spef \
    $(VIEWS_DIR)/persimmon_func.sdc $(VIEWS_DIR)/persimmon.v $(CONSTRAINTS) scripts/check_views.tcl
	@rm -f $@
	$(call views_model_check,$*,$(VIEWS_DIR)/persimmon_$*.lib,$(VIEWS_CHECKS))
	@touch $@

# The same check of any model file: make check-timing-model CORNER=... MODEL=...
check-timing-model:
	@test -n "$(CORNER)" && test -n "$(MODEL)" || { echo "check-timing-model: give CORNER and MODEL"; exit 1; }
	$(call views_model_check,$(CORNER),$(MODEL),$(VIEWS_DIR)/checks_$(basename $(notdir $(MODEL))))
