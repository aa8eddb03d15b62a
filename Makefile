# Persimmon-RWC build and checks

SIGNOFF_CONFIG := signoff/persimmon.toml
SIGNOFF_CORES ?= 8

# Extra sign-off flags of the whole run, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: all test print-test-targets bench bench-period mutants coverage vectors model-report early signoff clean

all: place

include flow/flow.mk
include flow/route.mk
include flow/clocks.mk
include flow/gds.mk
include tools/dft_tools.mk
include flow/dft.mk
include flow/views.mk
include flow/outlier.mk
include flow/outlier_report.mk
include flow/power_report.mk
include flow/proofs.mk
include flow/grade.mk
include flow/grade_tests.mk
include flow/lp.mk
include flow/lp_proofs.mk
include flow/lp_tests.mk
include flow/spare.mk
include flow/spare_proofs.mk
include flow/spare_checks.mk

# Testbench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(FLOW_BUILD)/signoff/bench -j $(SIGNOFF_CORES)

# Testbench at another core clock period in ns, as in make bench-period PERIOD=6.25
# The configuration names design.json itself, so the run takes a copy that names the design's copy.
BENCH_PERIOD_BUILD = $(FLOW_BUILD)/bench_period/$(PERIOD)
bench-period:
	$(if $(PERIOD),,$(error Give the core clock period, as PERIOD=6.25))
	python3 scripts/bench_period.py design.json $(PERIOD) $(BENCH_PERIOD_BUILD)/design.json \
	    --config $(SIGNOFF_CONFIG) $(BENCH_PERIOD_BUILD)/persimmon.toml
	signoff run $(BENCH_PERIOD_BUILD)/persimmon.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff/bench_period_$(PERIOD) \
	    -j $(SIGNOFF_CORES)

# Mutants and coverage of the testbench
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(FLOW_BUILD)/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(FLOW_BUILD)/signoff/coverage -j $(SIGNOFF_CORES)

# Constraints, taps and placement rules on the placed design
# The sign-off reads the bond pad's LEF with the platform views, so it is generated first.
early: $(PLACED_DEF) $(BOND_PAD_LEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(FLOW_BUILD)/signoff/early -j $(SIGNOFF_CORES)

# Test vectors and the model's report
vectors:
	python3 tests/cases/generate.py

model-report:
	python3 -m model

# Everything that a landing must pass
TEST_TARGETS := bench mutants coverage clock-checks place check-floorplan equiv early outlier-bench outlier-counter-proof \
    grade-bench grade-check-floorplan grade-equiv grade-early grade-refused-parity \
    lp-bench lp-check-floorplan lp-equiv lp-early lp-proofs lp-proofs-bad lp-mutant-proofs \
    spare-checks-test spare-proofs spare-proofs-bad
test: $(TEST_TARGETS)

print-test-targets:
	@echo $(TEST_TARGETS)

# The whole sign-off on the final layout, then the project's own checks on it
# Every check runs even after one fails, and the target fails if any did.
# Release 1.1 follows on the ECO of the 1.0.1 layout, release 1.2 on the 160 MHz grade's own
# layout and release 1.3 on the low-power layout, each with its own sign-off configuration.
signoff: $(FINAL_GDS) $(OUTLIER_GDS) grade-gds lp-gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(FLOW_BUILD)/signoff/persimmon -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) clock-skew shift-stagger capture-skew check-keepout || status=1; \
	$(MAKE) scan-shift four-state shift-ir DFT_LAYOUT=$(FLOW_BUILD)/final/persimmon DFT_RCX_RULES=$(CLOCK_RCX_SLOW) || status=1; \
	$(MAKE) outlier-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/scan $(FLOW_BUILD)/grid \
	    $(FLOW_BUILD)/global $(FLOW_BUILD)/place $(FLOW_BUILD)/equiv $(FLOW_BUILD)/stamps $(FLOW_BUILD)/signoff
