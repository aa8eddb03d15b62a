# Read-path checks of releases 1.5 and 1.2.2

# Include after tools/dft_tools.mk, flow/dft.mk, flow/grade.mk, flow/lp.mk and flow/spare.mk, whose
# simulator command, kit models and source copies these targets use

READ_TESTS_BUILD := $(FLOW_BUILD)/read_tests
READ_TESTS_STAMPS := $(READ_TESTS_BUILD)/stamps
READ_TESTS_THREADS ?= 2
READ_TESTS_TIMEOUT ?= 600

# Release 1.4.1 sources, before the read-path mends: the release 1.5 patches without READ_PATCHES
READ_PREMEND_PATCHES := $(filter-out $(READ_PATCHES),$(SPARE_PATCHES))
READ_PREMEND_SRC := $(READ_TESTS_BUILD)/premend/src
READ_PREMEND_SOURCES := $(READ_PREMEND_SRC)/sources.sum
READ_PREMEND_DESIGN := $(READ_TESTS_BUILD)/premend/design.json

# RTL files of a design description by name, in its order
read_rtl_names = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
READ_SPARE_RTL_NAMES := $(call read_rtl_names,$(SPARE_DESIGN))
READ_GRADE_RTL_NAMES := $(call read_rtl_names,grade/design.json)

.PHONY: read-hangup-test read-hangup-test-bad read-netlist-test read-netlist-test-bad read-premend-src

read-premend-src: $(READ_PREMEND_SOURCES)

# Copy of the release 1.3 sources with the patches of 1.4 and 1.4.1 alone
$(READ_TESTS_STAMPS)/premend_src.sum: $(LP_SOURCES) $(READ_PREMEND_PATCHES) flow/read_tests.mk flow-force
	$(content_stamp)

$(READ_PREMEND_SOURCES): $(READ_TESTS_STAMPS)/premend_src.sum
	@rm -rf $(READ_PREMEND_SRC)
	@mkdir -p $(READ_PREMEND_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(READ_PREMEND_SRC)/
	@for patch in $(READ_PREMEND_PATCHES); do \
	    echo "Patch: $$patch"; \
	    patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(READ_PREMEND_SRC) < $$patch || exit 1; \
	done
	@cd $(READ_PREMEND_SRC) && sha256sum rtl/*.sv tb/*.sv model/*.py > $(notdir $@)

# Design description of the copy, for its synthesis
$(READ_PREMEND_DESIGN): $(READ_PREMEND_SOURCES) $(SPARE_DESIGN)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [sys.argv[3] + "/rtl/" + name.rsplit("/", 1)[-1] for name in design["files"]]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(SPARE_DESIGN) $@ $(READ_PREMEND_SRC)

# Simulation of the whole chip's RTL on a read case: $(1) folder, $(2) source copy, $(3) its RTL
# file names, $(4) case folder, $(5) core and ADC clock plusargs
# The run passes only with the testbench's DONE line, which it prints only after a clean end.
define read_rtl_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' $(DFT_CELL_MODELS) $(addprefix $(2)/rtl/,$(3)) tb/read_stream_tb.sv > $(1)/files.f
	@echo "Read tests: RTL of $(2) on $(4), log $(1)/sim.log"
	@start=$$(date +%s); \
	$(call dft_sim_command,$(1)/files.f,read_stream_tb,+incdir+tb +case=$(4)/ +stream=$(1)/stream.hex $(5),$(1)/sim.log,$(READ_TESTS_THREADS)); \
	status=$$?; \
	grep -h "^Read stream\|^READ STREAM\|rror" $(1)/sim.log; \
	echo "Read tests: simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^READ STREAM DONE" $(1)/sim.log || \
	    { echo "Read tests: FAIL, the simulation of $(2) did not end cleanly"; exit 1; }
endef

# Half-bit read: CTRL 0x09 (read and loop enabled, the equalizer held at its reset taps), every other
# register at reset, and 20,000 samples of the model's optical channel with sample 0 half a bit from a
# bit centre, one sample per bit and 2 LSB rms of noise. The detected stream is decoded from NRZI and
# compared with the written bits at the best of 33 bit offsets, over the second half of the read,
# where no bit may be wrong. The specification gives no error rate, so the bound is the reference
# model's result for this stimulus. Without the hang-up check the loop stays half a bit off and about
# one bit in eight is wrong there.
READ_HANGUP_BUILD := $(READ_TESTS_BUILD)/hangup
READ_HANGUP_CASE := $(READ_HANGUP_BUILD)/case
READ_HANGUP_STIMULUS := --seed 2 --samples 20000 --offset 0.5 --noise 2.0
READ_HANGUP_CHECK := python3 scripts/read_stream_check.py written --case $(READ_HANGUP_CASE)

# Clocks of the runs: each release at its bench's core period, the ADC at 68.75 MHz
READ_SPARE_CLOCKS := +period_ns=7.272 +adc_period_ns=14.545
READ_GRADE_CLOCKS := +period_ns=6.2522 +adc_period_ns=14.545

$(READ_HANGUP_CASE)/adc.hex: scripts/read_hangup_stimulus.py $(SPARE_SOURCES) flow/read_tests.mk
	@rm -rf $(READ_HANGUP_CASE)
	python3 scripts/read_hangup_stimulus.py --model $(SPARE_SRC) --out $(READ_HANGUP_CASE) $(READ_HANGUP_STIMULUS)

# Each run of the read and its check, on its source copy and at its clocks
READ_HANGUP_RUNS := spare grade premend
READ_RUN_SRC_spare := $(SPARE_SRC)
READ_RUN_SRC_grade := $(GRADE_SRC)
READ_RUN_SRC_premend := $(READ_PREMEND_SRC)
READ_RUN_NAMES_spare := $(READ_SPARE_RTL_NAMES)
READ_RUN_NAMES_grade := $(READ_GRADE_RTL_NAMES)
READ_RUN_NAMES_premend := $(READ_SPARE_RTL_NAMES)
READ_RUN_CLOCKS_spare := $(READ_SPARE_CLOCKS)
READ_RUN_CLOCKS_grade := $(READ_GRADE_CLOCKS)
READ_RUN_CLOCKS_premend := $(READ_SPARE_CLOCKS)
READ_RUN_EXPECT_spare := pass
READ_RUN_EXPECT_grade := pass
READ_RUN_EXPECT_premend := fail

.PHONY: $(addprefix read-hangup-,$(READ_HANGUP_RUNS))
read-hangup-spare: $(SPARE_SOURCES)
read-hangup-grade: $(GRADE_SOURCES)
read-hangup-premend: $(READ_PREMEND_SOURCES)
$(addprefix read-hangup-,$(READ_HANGUP_RUNS)): read-hangup-%: $(READ_HANGUP_CASE)/adc.hex tb/read_stream_tb.sv \
    scripts/read_stream_check.py
	$(call read_rtl_run,$(READ_HANGUP_BUILD)/$*,$(READ_RUN_SRC_$*),$(READ_RUN_NAMES_$*),$(READ_HANGUP_CASE),$(READ_RUN_CLOCKS_$*))
	$(READ_HANGUP_CHECK) --stream $(READ_HANGUP_BUILD)/$*/stream.hex --label "Read hang-up $*" --expect $(READ_RUN_EXPECT_$*)

read-hangup-test: read-hangup-spare read-hangup-grade
	@echo "READ HANGUP PASS: no wrong bit in the second half on releases 1.5 and 1.2.2"

# The same read on the sources before the mends, on which the check must fail
read-hangup-test-bad: read-hangup-premend
	@echo "READ HANGUP BAD PASS: the check fails on release 1.4.1 as expected"

# Zero-delay netlist of the whole chip in Icarus Verilog on the short read case (CTRL 0x1D)
# The netlist is synthesized without timing or layout. The RTL runs the same testbench, and its stream
# must equal the case's det.hex, the model's stream that the locked testbench holds the RTL to. The
# netlist's stream must then equal the RTL's bit for bit, with each nibble on the same det_clk edge.
# The ADC runs 0.4% slow, so the FIFO runs empty about every 130 pairs and each bubble moves the
# nibble writes one clk cycle against clk_div4. At the nominal 14.545 ns the writes keep one divider
# phase for the whole case, and it is not the one in which a write meets a clk_div4 edge.
READ_NETLIST_BUILD := $(READ_TESTS_BUILD)/netlist
READ_NETLIST_CASE := tests/cases/short
READ_NETLIST_CLOCKS := +period_ns=7.272 +adc_period_ns=14.6
READ_NETLIST_RUNS := spare premend
READ_RUN_DESIGN_spare := $(SPARE_DESIGN)
READ_RUN_DESIGN_premend := $(READ_PREMEND_DESIGN)
READ_SYNTH_MAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(READ_TESTS_THREADS) FLOW_CONSTRAINTS=constraints \
    FLOW_GRADE_PLAN=
READ_NETLIST_CHECK := python3 scripts/read_stream_check.py stream --expected $(READ_NETLIST_CASE)/det.hex

# Synthesis, the netlist run, the RTL run and the check of one release
# Icarus compiles the kit's models without their specify blocks, so every cell and macro switches
# in zero time, and prints a note for each edge-sensitive path that it leaves out; the notes are
# not shown.
.PHONY: $(addprefix read-netlist-,$(READ_NETLIST_RUNS))
read-netlist-spare: $(SPARE_SOURCES)
read-netlist-premend: $(READ_PREMEND_DESIGN)
$(addprefix read-netlist-,$(READ_NETLIST_RUNS)): read-netlist-%: tb/read_stream_tb.sv scripts/read_stream_check.py
	@mkdir -p $(READ_NETLIST_BUILD)/$*
	@echo "Read netlist: synthesis of $(READ_RUN_SRC_$*), log $(READ_NETLIST_BUILD)/$*/synth.log"
	@start=$$(date +%s); \
	$(READ_SYNTH_MAKE) FLOW_BUILD=$(READ_NETLIST_BUILD)/$* FLOW_DESIGN=$(READ_RUN_DESIGN_$*) synth \
	    > $(READ_NETLIST_BUILD)/$*/synth.log 2>&1; \
	status=$$?; \
	grep -h "^Stamp\|^total" $(READ_NETLIST_BUILD)/$*/synth.log; \
	echo "Read netlist: synthesis ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { tail -20 $(READ_NETLIST_BUILD)/$*/synth.log; echo "Read netlist: FAIL, synthesis"; exit 1; }
	@rm -rf $(READ_NETLIST_BUILD)/$*/icarus
	@mkdir -p $(READ_NETLIST_BUILD)/$*/icarus
	@echo "Read netlist: Icarus Verilog on $(READ_NETLIST_BUILD)/$*/synth/persimmon.v, log $(READ_NETLIST_BUILD)/$*/icarus/sim.log"
	@start=$$(date +%s); \
	iverilog -g2012 -DFUNCTIONAL -I tb -s read_stream_tb -o $(READ_NETLIST_BUILD)/$*/icarus/sim.vvp $(DFT_CELL_MODELS) \
	    $(READ_NETLIST_BUILD)/$*/synth/persimmon.v tb/read_stream_tb.sv > $(READ_NETLIST_BUILD)/$*/icarus/compile.log 2>&1; \
	status=$$?; \
	grep -v "sorry: ifnone with an edge-sensitive path" $(READ_NETLIST_BUILD)/$*/icarus/compile.log; \
	test $$status -eq 0 || { echo "Read netlist: FAIL, Icarus Verilog compile ended with status $$status"; exit 1; }; \
	timeout $(READ_TESTS_TIMEOUT) vvp -n $(READ_NETLIST_BUILD)/$*/icarus/sim.vvp +case=$(READ_NETLIST_CASE)/ \
	    +stream=$(READ_NETLIST_BUILD)/$*/icarus/stream.hex $(READ_NETLIST_CLOCKS) > $(READ_NETLIST_BUILD)/$*/icarus/sim.log 2>&1; \
	status=$$?; \
	grep -h "^Read stream\|^READ STREAM\|rror" $(READ_NETLIST_BUILD)/$*/icarus/sim.log; \
	echo "Read netlist: simulation ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^READ STREAM DONE" $(READ_NETLIST_BUILD)/$*/icarus/sim.log || \
	    { echo "Read netlist: FAIL, the netlist simulation did not end cleanly"; exit 1; }
	$(call read_rtl_run,$(READ_NETLIST_BUILD)/$*/rtl,$(READ_RUN_SRC_$*),$(READ_RUN_NAMES_$*),$(READ_NETLIST_CASE),$(READ_NETLIST_CLOCKS))
	$(READ_NETLIST_CHECK) --stream $(READ_NETLIST_BUILD)/$*/icarus/stream.hex \
	    --reference $(READ_NETLIST_BUILD)/$*/rtl/stream.hex --label "Read netlist $*" --expect $(READ_RUN_EXPECT_$*)

read-netlist-test: read-netlist-spare
	@echo "READ NETLIST PASS: the zero-delay netlist of release 1.5 gives the RTL's stream"

# The same on a netlist of the sources before the mends, on which the check must fail
# There the det_clk reader can take a write pointer stepped on its own edge, so a simulation can
# present a nibble one det_clk edge early, or a stale entry, depending on its order of events.
read-netlist-test-bad: read-netlist-premend
	@echo "READ NETLIST BAD PASS: the check fails on the netlist of release 1.4.1 as expected"
