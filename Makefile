# Persimmon-RWC build and checks

SIGNOFF_CONFIG := signoff/persimmon.toml
SIGNOFF_CORES ?= 8

# Extra sign-off flags of the whole run, such as --record or --release
SIGNOFF_FLAGS ?=

.PHONY: all test print-test-targets bench bench-period mutants coverage vectors model-report early signoff clean

all: place

# Read-path mends of releases 1.5 and 1.2.2, applied over each one's sources
READ_PATCHES := read/timing_loop.patch read/det_output.patch read/model.patch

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
include flow/read_tests.mk
include flow/read_model.mk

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
# The checks fall into groups that share no build folder: the RTL checks, each release's layout
# through placement with its checks, and the netlist simulations of the read path. The groups run side by side once the copied sources,
# which they share, are made; the checks of a group run one after another and each runs even after
# another failed. The mutants check then runs alone, since its runs have time-outs that a loaded
# machine can exceed. Each check prints its own line, and the target fails if any check did.
# The sign-off runs of the test take one core each (TEST_SIGNOFF_CORES). With several cores the
# sign-off command writes and starts the scripts of its runs side by side, and in one CI run a
# bench script of the mutants check failed to start with "Text file busy", the system's answer when
# a file that is still open for writing is started. On one core the command runs one script at a time.
TEST_SIGNOFF_CORES ?= 1
TEST_GROUP_rtl := bench coverage clock-checks outlier-bench outlier-counter-proof grade-bench grade-refused-parity \
    lp-bench lp-proofs lp-proofs-bad lp-mutant-proofs spare-checks-test spare-proofs spare-proofs-bad spare-bench \
    read-model-case read-model-case-bad read-model-mutant read-hangup-test read-hangup-test-bad
TEST_GROUP_base := place check-floorplan equiv early
TEST_GROUP_grade := grade-check-floorplan grade-equiv grade-early
TEST_GROUP_lp := lp-check-floorplan lp-equiv lp-early
TEST_GROUP_spare := spare-check-floorplan spare-equiv spare-early
TEST_GROUP_read := read-netlist-test read-netlist-test-bad
TEST_GROUPS := rtl base grade lp spare read
TEST_GROUP_alone := mutants
TEST_TARGETS := $(foreach group,$(TEST_GROUPS) alone,$(TEST_GROUP_$(group)))
TEST_LOGS := $(FLOW_BUILD)/test

.PHONY: test-sources $(addprefix test-group-,$(TEST_GROUPS) alone)

test:
	@start=$$(date +%s); status=0; \
	mkdir -p $(TEST_LOGS); rm -f $(TEST_LOGS)/*.result; \
	if $(MAKE) --no-print-directory test-sources > $(TEST_LOGS)/test-sources.log 2>&1; then \
	    $(MAKE) --no-print-directory -k -j $(words $(TEST_GROUPS)) $(addprefix test-group-,$(TEST_GROUPS)) || status=1; \
	    $(MAKE) --no-print-directory test-group-alone || status=1; \
	else \
	    echo "FAILED make test-sources, log $(TEST_LOGS)/test-sources.log" | tee $(TEST_LOGS)/sources.result; status=1; \
	fi; \
	passed=$$(cat $(TEST_LOGS)/*.result | grep -c '^passed'); \
	echo "Tests: $$passed passed, $$(cat $(TEST_LOGS)/*.result | grep -c '^FAILED') failed, in $$(( $$(date +%s) - start )) s"; \
	if [ "$$passed" -ne $(words $(TEST_TARGETS)) ]; then \
	    echo "Tests: FAILED, $$passed of $(words $(TEST_TARGETS)) checks passed"; status=1; \
	fi; \
	exit $$status

# The copied sources of every release, one after another, since each copy starts from another
test-sources:
	$(MAKE) --no-print-directory outlier-src
	$(MAKE) --no-print-directory grade-src
	$(MAKE) --no-print-directory lp-src
	$(MAKE) --no-print-directory spare-src

# One group's checks in order, each with its log and its time
# A static pattern rule, since make applies no pattern rule to a phony target
$(addprefix test-group-,$(TEST_GROUPS) alone): test-group-%:
	@status=0; \
	for target in $(TEST_GROUP_$*); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$target SIGNOFF_CORES=$(TEST_SIGNOFF_CORES) > $(TEST_LOGS)/$$target.log 2>&1; then \
	        echo "passed make $$target ($$(( $$(date +%s) - start )) s)" | tee -a $(TEST_LOGS)/$*.result; \
	    else \
	        echo "FAILED make $$target ($$(( $$(date +%s) - start )) s), log $(TEST_LOGS)/$$target.log" | tee -a $(TEST_LOGS)/$*.result; \
	        tail -20 $(TEST_LOGS)/$$target.log; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

print-test-targets:
	@echo $(TEST_TARGETS)

# The whole sign-off of every release on its final layout, then the project's own checks on each
# Four streams run side by side, each on cores of its own: 1.0.1 then 1.1 (an ECO on the 1.0.1
# layout), the 160 MHz grade, release 1.3, and release 1.5. The streams share the copied sources,
# so those are made first, one after another.
# Every check of a stream runs even after one fails, each stream writes its log under
# signoff/streams, and the target fails if any check did. It prints the wall time of the whole run.
SIGNOFF_STREAMS := base spare grade lp
SIGNOFF_STREAM_CORES_base ?= 0-3
SIGNOFF_STREAM_CORES_spare ?= 4-7
SIGNOFF_STREAM_CORES_grade ?= 8-10
SIGNOFF_STREAM_CORES_lp ?= 11-14
SIGNOFF_STREAM_LOGS := $(FLOW_BUILD)/signoff/streams

.PHONY: $(addprefix signoff-stream-,$(SIGNOFF_STREAMS)) signoff-base signoff-spare

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory test-sources || status=1; \
	mkdir -p $(SIGNOFF_STREAM_LOGS); rm -f $(SIGNOFF_STREAM_LOGS)/*.log; \
	test $$status = 1 || $(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_STREAMS)) \
	    $(addprefix signoff-stream-,$(SIGNOFF_STREAMS)) || status=1; \
	passed=$$(cat $(SIGNOFF_STREAM_LOGS)/*.log 2> /dev/null | grep -c '^SIGNOFF PASS'); \
	if [ "$$passed" -ne 5 ]; then echo "Sign-off: FAILED, $$passed of 5 configurations passed"; status=1; fi; \
	echo "Sign-off: five configurations in $$(( $$(date +%s) - start )) s of wall time, status $$status"; \
	exit $$status

# One stream on its cores, with its log
# A static pattern rule, since make applies no pattern rule to a phony target
$(addprefix signoff-stream-,$(SIGNOFF_STREAMS)): signoff-stream-%:
	@echo "Sign-off: stream $* started on cores $(SIGNOFF_STREAM_CORES_$*), log $(SIGNOFF_STREAM_LOGS)/$*.log"
	@start=$$(date +%s); status=0; \
	cores=$(SIGNOFF_STREAM_CORES_$*); \
	taskset -c $$cores $(MAKE) --no-print-directory ROUTE_CORES=$$cores \
	    SIGNOFF_CORES=$$(taskset -c $$cores nproc) signoff-$* > $(SIGNOFF_STREAM_LOGS)/$*.log 2>&1 || status=1; \
	echo "Sign-off: stream $* ended after $$(( $$(date +%s) - start )) s, status $$status"; \
	grep -h "^SIGNOFF " $(SIGNOFF_STREAM_LOGS)/$*.log; \
	exit $$status

# Release 1.0.1, then release 1.1 on its layout
signoff-base: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(FLOW_BUILD)/signoff/persimmon -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) clock-skew shift-stagger capture-skew check-keepout || status=1; \
	$(MAKE) scan-shift four-state shift-ir DFT_LAYOUT=$(FLOW_BUILD)/final/persimmon DFT_RCX_RULES=$(CLOCK_RCX_SLOW) || status=1; \
	$(MAKE) outlier-signoff || status=1; \
	exit $$status
signoff-grade: grade-signoff
signoff-lp: lp-signoff
signoff-spare: spare-signoff

clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/scan $(FLOW_BUILD)/grid \
	    $(FLOW_BUILD)/global $(FLOW_BUILD)/place $(FLOW_BUILD)/equiv $(FLOW_BUILD)/stamps $(FLOW_BUILD)/signoff
