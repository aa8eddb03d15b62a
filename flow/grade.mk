# Release 1.2.2: the 160 MHz speed grade of release 1.1 with the read-path mends, laid out afresh

GRADE_BUILD := $(FLOW_BUILD)/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(wildcard grade/*.patch) $(READ_PATCHES)
GRADE_SOURCES := $(GRADE_SRC)/sources.sum
GRADE_SIGNOFF_CONFIG := signoff/persimmon_160.toml
GRADE_DEF := $(GRADE_BUILD)/final/persimmon.def
GRADE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("grade/design.json"))["clocks"][0]["period_ns"])')
GRADE_GDS := $(GRADE_BUILD)/final/persimmon.gds

# The base flow, run on the grade's sources, constraints and plan in its own build folder
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) FLOW_DESIGN=grade/design.json \
    FLOW_CONSTRAINTS=grade/constraints FLOW_GRADE_PLAN=grade/plan.tcl SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
    CLOCK_BUILD=$(FLOW_BUILD)

.PHONY: grade-src grade-synth grade-place grade-check-floorplan grade-equiv grade-equiv-final grade-early grade grade-gds grade-bench \
    grade-mutants grade-coverage grade-signoff grade-bist-fault grade-drc-extra grade-drc-extra-report

grade-src: $(GRADE_SOURCES)

# Copy of the release 1.1 sources with the grade's timing changes and the read-path mends applied
$(STAMPS)/grade_src.sum: $(OUTLIER_SOURCES) $(GRADE_PATCHES) flow-force
	$(content_stamp)

$(GRADE_SOURCES): $(STAMPS)/grade_src.sum
	@rm -rf $(GRADE_SRC)
	@mkdir -p $(GRADE_SRC)
	cp -r $(OUTLIER_SRC)/rtl $(OUTLIER_SRC)/tb $(OUTLIER_SRC)/model $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	    echo "Patch: $$patch"; \
	    patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@cd $(GRADE_SRC) && sha256sum rtl/*.sv tb/*.sv model/*.py > $(notdir $@)

# Layout stages of the grade
grade-synth: $(GRADE_SOURCES)
	$(GRADE_MAKE) synth
grade-place: $(GRADE_SOURCES)
	$(GRADE_MAKE) place
grade-check-floorplan: $(GRADE_SOURCES)
	$(GRADE_MAKE) check-floorplan
grade-equiv: $(GRADE_SOURCES)
	$(GRADE_MAKE) equiv

# The final netlist against the grade's RTL, through the synthesized one
grade-equiv-final: grade
	$(GRADE_MAKE) equiv EQUIV_NETLIST=$(GRADE_BUILD)/final/persimmon.v EQUIV_DIR=$(GRADE_BUILD)/equiv_final
grade-early: $(GRADE_SOURCES)
	$(GRADE_MAKE) early
grade: $(GRADE_SOURCES)
	$(GRADE_MAKE) final
grade-gds: $(GRADE_SOURCES)
	$(GRADE_MAKE) gds

# The whole sign-off of the grade's layout, then the project's own checks on it
GRADE_DFT = DFT_LAYOUT=$(GRADE_BUILD)/final/persimmon DFT_RCX_RULES=$(CLOCK_RCX_SLOW)
grade-signoff: grade-gds
	@status=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(FLOW_BUILD)/signoff/persimmon_160 -j $(SIGNOFF_CORES) || status=1; \
	$(GRADE_MAKE) clock-skew shift-stagger capture-skew check-keepout || status=1; \
	$(GRADE_MAKE) scan-shift four-state shift-ir $(GRADE_DFT) || status=1; \
	$(GRADE_MAKE) bist-fault $(GRADE_DFT) BIST_FAULT_PERIOD=+period_ns=$(GRADE_PERIOD) || status=1; \
	exit $$status

# The kit's extra DRC rules on the grade's GDS, in the background, and their result
grade-drc-extra: grade-gds
	$(GRADE_MAKE) drc-extra
grade-drc-extra-report:
	$(GRADE_MAKE) drc-extra-report

# Testbench, mutants and coverage on the grade's RTL
grade-bench: $(GRADE_SOURCES)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff/bench -j $(SIGNOFF_CORES)
grade-mutants: $(GRADE_SOURCES)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only mutants --out $(GRADE_BUILD)/signoff/mutants -j $(SIGNOFF_CORES)
grade-coverage: $(GRADE_SOURCES)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only coverage --out $(GRADE_BUILD)/signoff/coverage -j $(SIGNOFF_CORES)

# Worst setup paths of every unit of a stage, as in make grade-unit-paths UNIT_PATHS_STAGE=global
UNIT_PATHS_STAGE ?= place
export UNIT_PATHS_STAGE
.PHONY: unit-paths grade-unit-paths
unit-paths:
	$(call layout_command,scripts/unit_paths.tcl,$(FLOW_BUILD)/$(UNIT_PATHS_STAGE)/unit_paths.log) > /dev/null \
	    || { tail -20 $(FLOW_BUILD)/$(UNIT_PATHS_STAGE)/unit_paths.log; exit 1; }
	@cat $(FLOW_BUILD)/$(UNIT_PATHS_STAGE)/unit_paths.rpt
grade-unit-paths: $(GRADE_SOURCES)
	$(GRADE_MAKE) unit-paths

# Hand-off views of the grade, with every read-back check, and the picture of its GDS
.PHONY: grade-views grade-picture grade-bist-fault
grade-views: grade-gds
	$(GRADE_MAKE) views VIEWS_LAYOUT=$(GRADE_BUILD)/final/persimmon VIEWS_DIR=$(GRADE_BUILD)/views
grade-picture: grade-gds
	$(GRADE_MAKE) layout-picture

# BIST on the grade's final netlist with a stuck bit in each memory, at the grade's bench period
grade-bist-fault: grade
	$(GRADE_MAKE) bist-fault $(GRADE_DFT) BIST_FAULT_PERIOD=+period_ns=$(GRADE_PERIOD)

# Trial of the unchanged release 1.1 RTL at the grade's constraints, placed on the same floorplan,
# with the worst paths of every unit before and after the placement's repair
GRADE_TRIAL_BUILD := $(FLOW_BUILD)/grade_trial
.PHONY: grade-trial
grade-trial: $(OUTLIER_SOURCES)
	$(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_TRIAL_BUILD) FLOW_DESIGN=eco/design.json \
	    FLOW_CONSTRAINTS=grade/constraints FLOW_GRADE_PLAN=grade/plan.tcl place
	$(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_TRIAL_BUILD) FLOW_DESIGN=eco/design.json \
	    FLOW_CONSTRAINTS=grade/constraints FLOW_GRADE_PLAN=grade/plan.tcl unit-paths UNIT_PATHS_STAGE=global
	$(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_TRIAL_BUILD) FLOW_DESIGN=eco/design.json \
	    FLOW_CONSTRAINTS=grade/constraints FLOW_GRADE_PLAN=grade/plan.tcl unit-paths UNIT_PATHS_STAGE=place

# The grade's testbench at another core period, as in make grade-bench-period PERIOD=6.25
.PHONY: grade-bench-period
grade-bench-period: $(GRADE_SOURCES)
	$(if $(PERIOD),,$(error Give the core clock period, as PERIOD=6.25))
	python3 scripts/bench_period.py grade/design.json $(PERIOD) $(BENCH_PERIOD_BUILD)/design_grade.json \
	    --config $(GRADE_SIGNOFF_CONFIG) $(BENCH_PERIOD_BUILD)/persimmon_160.toml
	signoff run $(BENCH_PERIOD_BUILD)/persimmon_160.toml --only lock,design,bench \
	    --out $(GRADE_BUILD)/signoff/bench_period_$(PERIOD) -j $(SIGNOFF_CORES)
