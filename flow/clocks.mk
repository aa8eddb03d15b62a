# Clock measurements of the final layout

.PHONY: clock-skew shift-stagger capture-skew clock-checks clock-report

# Layout, output folder and the kit's extraction rules of each corner
# Every corner takes the kit's calibrated rules, which the flow's own timing uses. The kit's min and max
# sets beside them give more than twice the calibrated capacitance, even the min set.
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_OUT ?= $(FLOW_BUILD)/final
CLOCK_RCX_SLOW ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CLOCK_RCX_TYP ?= $(CLOCK_RCX_SLOW)
CLOCK_RCX_FAST ?= $(CLOCK_RCX_SLOW)
clock_corners = slow typ fast
clock_sources = constraints scripts/clock_arrivals.tcl scripts/clock_windows.py scripts/clock_skew.* scripts/shift_stagger.* \
    scripts/capture_skew.*
clock_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- $(clock_sources)),+changes)

# Build folder that holds the layout
# The figure tables name the layout from build/ inside that folder, so that the report that quotes them
# holds no path of the machine.
CLOCK_BUILD ?= $(FLOW_BUILD)
clock_layout = $(patsubst $(abspath $(CLOCK_BUILD))/%,build/%,$(abspath $(CLOCK_DEF))) of \
    $(shell date -r $(CLOCK_DEF) '+%Y-%m-%d %H:%M' 2>/dev/null)

# Arrival lists of one script at every corner, then its evaluation: $(1) is the script's name, $(2) more
# options of the evaluation
define clock_measurement
	@mkdir -p $(CLOCK_OUT)
	@for pair in slow:$(CLOCK_RCX_SLOW) typ:$(CLOCK_RCX_TYP) fast:$(CLOCK_RCX_FAST); do \
	    corner=$${pair%%:*}; \
	    echo "Clocks: $(1) on $(CLOCK_DEF) at the $$corner corner"; \
	    CLOCK_DEF=$(CLOCK_DEF) CLOCK_CORNER=$$corner CLOCK_RCX_RULES=$${pair#*:} CLOCK_ARRIVALS=$(CLOCK_OUT)/$(1)_$$corner.tsv \
	        $(call route_timing_command,scripts/$(1).tcl,$(CLOCK_OUT)/$(1)_$$corner.log) \
	        || { tail -5 $(CLOCK_OUT)/$(1)_$$corner.log; exit 1; }; \
	done
	python3 scripts/$(1).py $(foreach corner,$(clock_corners),$(CLOCK_OUT)/$(1)_$(corner).tsv) $(2) \
	    --table $(CLOCK_OUT)/$(1)_figures.tsv --layout "$(clock_layout)" --commit $(clock_commit)
endef

# Functional skew over the core tree, with the SRAM clock pins and the ADC and SPI trees beside it
clock-skew: $(CLOCK_DEF) $(BOND_PAD_LEF)
	$(call clock_measurement,clock_skew)

# Shift stagger between the scan groups' clock windows, over every clock pin of each group, the SRAMs' included
shift-stagger: $(CLOCK_DEF) $(BOND_PAD_LEF)
	$(call clock_measurement,shift_stagger,--pins $(foreach corner,$(clock_corners),$(CLOCK_OUT)/shift_stagger_$(corner)_pins.tsv))

# Capture skew over the four scan groups and the SRAM clock pins, with the clock generation flops beside it
capture-skew: $(CLOCK_DEF) $(BOND_PAD_LEF)
	$(call clock_measurement,capture_skew)

# The three evaluations on crafted arrival lists, in seconds
clock-checks:
	python3 tests/clock_checks/run.py

# Tables of the clock report for every release that make builds, from the figure tables in each
# release's folder
# CLOCK_RUN_SPARE, CLOCK_RUN_LP, CLOCK_RUN_12, CLOCK_RUN_11 and CLOCK_RUN_101 name the runs that made
# the layouts.
CLOCK_FIGURES_SPARE ?= $(FLOW_BUILD)/spare/final
CLOCK_FIGURES_LP ?= $(FLOW_BUILD)/lp/final
CLOCK_FIGURES_12 ?= $(FLOW_BUILD)/grade/final
CLOCK_FIGURES_11 ?= $(FLOW_BUILD)/outlier/final
CLOCK_FIGURES_101 ?= $(FLOW_BUILD)/final
CLOCK_RUN_SPARE ?= run 26
CLOCK_RUN_LP ?= run 21
CLOCK_RUN_12 ?= run 26
CLOCK_RUN_11 ?= run 12
CLOCK_RUN_101 ?= run 10
clock-report:
	python3 scripts/clock_report.py doc/clock_report.rst \
	    --release 1.5 "$(CLOCK_RUN_SPARE)" $(CLOCK_FIGURES_SPARE) \
	    --release 1.3 "$(CLOCK_RUN_LP)" $(CLOCK_FIGURES_LP) \
	    --release 1.2.2 "$(CLOCK_RUN_12)" $(CLOCK_FIGURES_12) \
	    --release 1.1 "$(CLOCK_RUN_11)" $(CLOCK_FIGURES_11) \
	    --release 1.0.1 "$(CLOCK_RUN_101)" $(CLOCK_FIGURES_101)
