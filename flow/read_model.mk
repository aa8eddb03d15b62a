# Release 1.5 and 1.2.2 read path: the half-bit move of the RTL against the model

# Include after flow/dft.mk, flow/grade.mk, flow/spare.mk and flow/read_tests.mk, whose simulator
# command, kit models and source copies these targets use

READ_MODEL_BUILD := $(FLOW_BUILD)/read_model
READ_MODEL_CASE := tests/read/hangup_case.py
READ_MODEL_THREADS ?= 2

.PHONY: read-model-case read-model-case-bad

# The case from the model of $(1), then the testbench on the RTL of $(2) in the order of design
# description $(3), into folder $(4); prints the testbench's verdict line
define read_model_run
	@rm -rf $(4)
	@mkdir -p $(4)
	python3 $(READ_MODEL_CASE) $(1) $(4)
	@printf '%s\n' $(DFT_CELL_MODELS) $(addprefix $(2)/rtl/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(3)"))["files"]))'))) \
	    $(2)/tb/persimmon_tb.sv > $(4)/files.f
	@echo "Read model: testbench on $(2)/rtl, log $(4)/bench.log"
	-@$(call dft_sim_command,$(4)/files.f,persimmon_tb,+incdir+$(2)/tb +test=case +case=hangup +case_root=$(4)/ +keep_going,$(4)/bench.log,$(READ_MODEL_THREADS))
	@grep -h "^BENCH PASS\|^BENCH FAIL" $(4)/bench.log | tail -n 3
endef

# The mended RTL of both releases against their model
read-model-case: $(SPARE_SOURCES) $(GRADE_SOURCES) $(READ_MODEL_CASE)
	$(call read_model_run,$(SPARE_SRC),$(SPARE_SRC),$(SPARE_DESIGN),$(READ_MODEL_BUILD)/spare)
	$(call read_model_run,$(GRADE_SRC),$(GRADE_SRC),grade/design.json,$(READ_MODEL_BUILD)/grade)
	@for release in spare grade; do \
	    test "$$(grep -h '^BENCH PASS\|^BENCH FAIL' $(READ_MODEL_BUILD)/$$release/bench.log | tail -n 1)" = "BENCH PASS" || \
	        { echo "READ MODEL CASE FAIL: $$release, see $(READ_MODEL_BUILD)/$$release/bench.log"; exit 1; }; \
	done
	@echo "READ MODEL CASE PASS: the RTL of 1.5 and 1.2.2 delivers the model's stream with its half-bit move"

# The release 1.4.1 RTL against the same case, which must fail
read-model-case-bad: $(SPARE_SOURCES) $(READ_PREMEND_SOURCES) $(READ_MODEL_CASE)
	$(call read_model_run,$(SPARE_SRC),$(READ_PREMEND_SRC),$(SPARE_DESIGN),$(READ_MODEL_BUILD)/pre)
	@grep -q "^BENCH FAIL" $(READ_MODEL_BUILD)/pre/bench.log || \
	    { echo "READ MODEL CASE BAD FAIL: the 1.4.1 RTL passed the case"; exit 1; }
	@echo "READ MODEL CASE BAD PASS: the 1.4.1 RTL fails the case, as it must"

# The mutants check's survivor in the hang-up check, the window's end inverted, against the same case
# The locked testbench never holds the equalizer with the loop on, so the survivor is caught here,
# on the RTL of both releases.
READ_MODEL_MUTANT := tests/mutants/hang_window_end_inverted.patch

# The mutant on a copy of the RTL of $(1), run on its design description $(2) into folder $(3)
define read_model_mutant_run
	@rm -rf $(3)_src
	@mkdir -p $(3)_src
	@cp -r $(1)/rtl $(1)/tb $(3)_src/
	@echo "Read model: mutant $(READ_MODEL_MUTANT) on $(1)"
	@patch -p1 -s -d $(3)_src < $(READ_MODEL_MUTANT)
	$(call read_model_run,$(1),$(3)_src,$(2),$(3))
	@grep -q "^BENCH FAIL" $(3)/bench.log || \
	    { echo "READ MODEL MUTANT FAIL: the mutant passed the case on $(1)"; exit 1; }
endef

.PHONY: read-model-mutant
read-model-mutant: $(SPARE_SOURCES) $(GRADE_SOURCES) $(READ_MODEL_CASE) $(READ_MODEL_MUTANT)
	$(call read_model_mutant_run,$(SPARE_SRC),$(SPARE_DESIGN),$(READ_MODEL_BUILD)/mutant_spare)
	$(call read_model_mutant_run,$(GRADE_SRC),grade/design.json,$(READ_MODEL_BUILD)/mutant_grade)
	@echo "READ MODEL MUTANT PASS: the case catches the inverted window end on 1.5 and 1.2.2"
