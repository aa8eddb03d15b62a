# Clock measurements of the final layout

.PHONY: clock-skew shift-stagger capture-skew clock-checks clock-report

# Layout, output folder and the kit's extraction rules of each corner
# Both corners take the kit's calibrated rules, which the flow's own timing uses. The kit's min and max
# sets beside them give more than twice the calibrated capacitance, even the min set.
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_OUT ?= $(FLOW_BUILD)/final
CLOCK_RCX_SLOW ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CLOCK_RCX_FAST ?= $(CLOCK_RCX_SLOW)
clock_sources = constraints scripts/clock_arrivals.tcl scripts/clock_windows.py scripts/clock_skew.* scripts/shift_stagger.* \
    scripts/capture_skew.*
clock_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- $(clock_sources)),+changes)

# Build folder that holds the layout
# The figure tables name the layout from build/ inside that folder, so that the report that quotes them
# holds no path of the machine.
CLOCK_BUILD ?= $(FLOW_BUILD)
clock_layout = $(patsubst $(abspath $(CLOCK_BUILD))/%,build/%,$(abspath $(CLOCK_DEF))) of \
    $(shell date -r $(CLOCK_DEF) '+%Y-%m-%d %H:%M' 2>/dev/null)

# Arrival lists of one script at both corners, then its evaluation: $(1) is the script's name
define clock_measurement
	@mkdir -p $(CLOCK_OUT)
	@for pair in slow:$(CLOCK_RCX_SLOW) fast:$(CLOCK_RCX_FAST); do \
	    corner=$${pair%%:*}; \
	    echo "Clocks: $(1) on $(CLOCK_DEF) at the $$corner corner"; \
	    CLOCK_DEF=$(CLOCK_DEF) CLOCK_CORNER=$$corner CLOCK_RCX_RULES=$${pair#*:} CLOCK_ARRIVALS=$(CLOCK_OUT)/$(1)_$$corner.tsv \
	        $(call route_timing_command,scripts/$(1).tcl,$(CLOCK_OUT)/$(1)_$$corner.log) \
	        || { tail -5 $(CLOCK_OUT)/$(1)_$$corner.log; exit 1; }; \
	done
	python3 scripts/$(1).py $(CLOCK_OUT)/$(1)_slow.tsv $(CLOCK_OUT)/$(1)_fast.tsv \
	    --table $(CLOCK_OUT)/$(1)_figures.tsv --layout "$(clock_layout)" --commit $(clock_commit)
endef

# Functional skew over the core tree, with the SRAM clock pins and the ADC and SPI trees beside it
clock-skew: $(CLOCK_DEF) $(BOND_PAD_LEF)
	$(call clock_measurement,clock_skew)

# Shift stagger between the scan groups' clock windows
shift-stagger: $(CLOCK_DEF) $(BOND_PAD_LEF)
	$(call clock_measurement,shift_stagger)

# Capture skew over the four scan groups and the SRAM clock pins, with the clock generation flops beside it
capture-skew: $(CLOCK_DEF) $(BOND_PAD_LEF)
	$(call clock_measurement,capture_skew)

# The three evaluations on crafted arrival lists, in seconds
clock-checks:
	python3 tests/clock_checks/run.py

# Tables of the clock report from three figure tables, by default the last ones in CLOCK_OUT
# CLOCK_RUN names the run whose layout the tables measured, such as "run 08".
CLOCK_SKEW_TABLE ?= $(CLOCK_OUT)/clock_skew_figures.tsv
CLOCK_STAGGER_TABLE ?= $(CLOCK_OUT)/shift_stagger_figures.tsv
CLOCK_CAPTURE_TABLE ?= $(CLOCK_OUT)/capture_skew_figures.tsv
CLOCK_RUN ?=
clock-report:
	python3 scripts/clock_report.py $(CLOCK_SKEW_TABLE) $(CLOCK_STAGGER_TABLE) $(CLOCK_CAPTURE_TABLE) \
	    doc/clock_report.rst --run "$(CLOCK_RUN)"
