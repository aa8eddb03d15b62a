# The project's own checks on layouts with spare cells

# Include after flow/clocks.mk and flow/dft.mk, whose measurement and scan shift rules these targets run
# The test layouts are built from the placed and routed layouts of a release made by the flow, by
# default the low-power release, and written to a folder of their own.
SPARE_CHECKS_SOURCE ?= $(FLOW_BUILD)/lp
SPARE_CHECKS_CHAINS ?= $(SPARE_CHECKS_SOURCE)/global/scan_chains.tsv
SPARE_CHECKS_PLAN ?= lp/plan.tcl
SPARE_CHECKS_BUILD ?= $(FLOW_BUILD)/spare_checks
SPARE_CHECKS_CORES ?= $(ROUTE_CORES)
SPARE_CHECKS_THREADS ?= 2
spare_checks_pinned = taskset -c $(SPARE_CHECKS_CORES)

# Variants of each layout, written by tests/spare_checks/add_spares.tcl
# spare holds the clusters alone. loose has one spare flop on a clock leaf of group 2 or 3, with
# its reset and scan enable joined but in no chain. joined has that flop also stitched into its
# group's chain. tied has the cluster's second flop stitched behind it with its clock still tied.
SPARE_CHECKS_VARIANTS := spare loose joined tied
SPARE_CHECKS_CLOCK_VARIANTS := spare loose joined

.PHONY: spare-checks spare-checks-test spare-checks-layouts spare-checks-floorplan spare-checks-stagger \
    spare-checks-clocks spare-checks-scan

# Trace and stagger evaluations on crafted inputs, in seconds
spare-checks-test: clock-checks
	python3 tests/spare_checks/run.py

# Every check on the variants of both layouts
spare-checks: spare-checks-test spare-checks-floorplan spare-checks-stagger spare-checks-clocks spare-checks-scan

# Add spare clusters to one layout of the release and write its variants
# The variants stay after the run, though only pattern rules name them.
spare_checks_layouts := $(foreach layout,place final,$(foreach variant,$(SPARE_CHECKS_VARIANTS),$(SPARE_CHECKS_BUILD)/$(layout)/$(variant).def))
.SECONDARY: $(spare_checks_layouts)
spare-checks-layouts: $(spare_checks_layouts)
$(foreach variant,$(SPARE_CHECKS_VARIANTS),$(SPARE_CHECKS_BUILD)/%/$(variant).def): tests/spare_checks/add_spares.tcl
	@test -f $(SPARE_CHECKS_SOURCE)/$*/persimmon.def || { echo "Spares: FAIL no layout $(SPARE_CHECKS_SOURCE)/$*/persimmon.def"; exit 1; }
	@mkdir -p $(@D)
	@echo "Spares: adding clusters to $(SPARE_CHECKS_SOURCE)/$*/persimmon.def"
	@SPARE_DEF=$(SPARE_CHECKS_SOURCE)/$*/persimmon.def SPARE_CHAINS=$(SPARE_CHECKS_CHAINS) SPARE_OUT=$(@D) \
	    BOND_PAD_LEF=$(if $(filter final,$*),$(SPARE_CHECKS_SOURCE)/final/bond_pad/persimmon_bond_pad.lef) \
	    $(spare_checks_pinned) openroad -threads $(SPARE_CHECKS_THREADS) -no_splash -exit tests/spare_checks/add_spares.tcl \
	    > $(@D)/add_spares.log 2>&1 || { grep -v "^\[INFO" $(@D)/add_spares.log | tail -5; exit 1; }
	@grep -h "^Spares:" $(@D)/add_spares.log

# Floorplan and chain check on the placed variants
spare-checks-floorplan: $(SPARE_CHECKS_BUILD)/place/spare.def
	@for variant in $(SPARE_CHECKS_VARIANTS); do \
	    log=$(SPARE_CHECKS_BUILD)/place/check_floorplan_$$variant.log; \
	    echo "Spare checks: floorplan check on $(SPARE_CHECKS_BUILD)/place/$$variant.def"; \
	    CHECK_DEF=$(SPARE_CHECKS_BUILD)/place/$$variant.def FLOW_GRADE_PLAN="$(SPARE_CHECKS_PLAN)" \
	        $(spare_checks_pinned) openroad -threads $(SPARE_CHECKS_THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	        > $$log 2>&1; \
	    echo $$? > $(SPARE_CHECKS_BUILD)/place/check_floorplan_$$variant.status; \
	    grep -h "scan:\|^Floorplan check" $$log; \
	done
	python3 tests/spare_checks/judge.py floorplan $(SPARE_CHECKS_BUILD)/place

# Shift stagger, functional skew and capture skew of one routed variant at every corner
# The clock measurement of flow/clocks.mk runs as it does on a release, with the variant as its
# layout. Its status is kept, so that the judge sees an evaluation that failed.
spare-checks-stagger-% spare-checks-skew-% spare-checks-capture-%: CLOCK_DEF = $(SPARE_CHECKS_BUILD)/final/$*.def
spare-checks-stagger-% spare-checks-skew-% spare-checks-capture-%: CLOCK_OUT = $(SPARE_CHECKS_BUILD)/final/clocks_$*
spare-checks-stagger-% spare-checks-skew-% spare-checks-capture-%: \
    BOND_PAD_LEF = $(SPARE_CHECKS_SOURCE)/final/bond_pad/persimmon_bond_pad.lef
spare-checks-stagger-% spare-checks-skew-% spare-checks-capture-%: ROUTE_CORES = $(SPARE_CHECKS_CORES)
spare-checks-stagger-% spare-checks-skew-% spare-checks-capture-%: ROUTE_THREADS = $(SPARE_CHECKS_THREADS)
spare-checks-stagger-%: $(SPARE_CHECKS_BUILD)/final/%.def
	@rm -f $(CLOCK_OUT)/status
	$(call clock_measurement,shift_stagger,--pins $(foreach corner,$(clock_corners),$(CLOCK_OUT)/shift_stagger_$(corner)_pins.tsv))
	@echo 0 > $(CLOCK_OUT)/status
spare-checks-skew-%: $(SPARE_CHECKS_BUILD)/final/%.def
	@rm -f $(CLOCK_OUT)/clock_skew.status
	$(call clock_measurement,clock_skew)
	@echo 0 > $(CLOCK_OUT)/clock_skew.status
spare-checks-capture-%: $(SPARE_CHECKS_BUILD)/final/%.def
	@rm -f $(CLOCK_OUT)/capture_skew.status
	$(call clock_measurement,capture_skew)
	@echo 0 > $(CLOCK_OUT)/capture_skew.status

spare-checks-stagger: $(addprefix spare-checks-stagger-,$(SPARE_CHECKS_CLOCK_VARIANTS))
	python3 tests/spare_checks/judge.py stagger $(SPARE_CHECKS_BUILD)/final

spare-checks-clocks: $(foreach variant,spare joined,spare-checks-skew-$(variant) spare-checks-capture-$(variant))
	python3 tests/spare_checks/judge.py clocks $(SPARE_CHECKS_BUILD)/final

# Scan shift trace and simulation of every routed variant, through the rule of flow/dft.mk
# The loose and tied variants must fail, so each run's status is kept and the judge reads it.
spare-checks-scan: $(SPARE_CHECKS_BUILD)/final/spare.def
	@for variant in $(SPARE_CHECKS_VARIANTS); do \
	    echo "Spare checks: scan shift on $(SPARE_CHECKS_BUILD)/final/$$variant.v"; \
	    $(spare_checks_pinned) $(MAKE) --no-print-directory scan-shift DFT_LAYOUT=$(SPARE_CHECKS_BUILD)/final/$$variant \
	        DFT_CHAIN_LIST=$(SPARE_CHECKS_BUILD)/final/$${variant}_chains.tsv DFT_BUILD=$(SPARE_CHECKS_BUILD)/final/dft_$$variant \
	        > $(SPARE_CHECKS_BUILD)/final/scan_shift_$$variant.log 2>&1; \
	    echo $$? > $(SPARE_CHECKS_BUILD)/final/dft_$$variant/status; \
	    grep -h "spare flops\|length\|FAIL\|SCAN" $(SPARE_CHECKS_BUILD)/final/scan_shift_$$variant.log | head -12; \
	done
	python3 tests/spare_checks/judge.py scan $(SPARE_CHECKS_BUILD)/final
