# Release 1.2 checks on the grade's RTL

# Include after tools/dft_tools.mk, flow/dft.mk and flow/grade.mk, whose simulator command, kit
# models and grade sources these targets use

# Grade RTL in the order of its design description, taken from the grade's own source copy
GRADE_RTL_NAMES := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))'))

.PHONY: grade-refused-parity

# Refused reads against both levels of the read-done toggle, on the grade's RTL and on a copy
# that holds done_seen at 0
# Every good run must pass and every mutant run must end on a FAIL verdict of its own checks.
# A run without a verdict line, or stopped by the testbench's watchdog, fails the target. The
# RTL instantiates the kit's pads, SRAMs and a few cells, so their models are compiled too.
REFUSED_PARITY_DIR = $(GRADE_BUILD)/refused_parity
REFUSED_PARITY_PERIODS := 7.272 6.2522 6.25
REFUSED_PARITY_MUTANT := tests/mutants/done_seen_stuck.patch
REFUSED_PARITY_THREADS ?= 1
REFUSED_PARITY_RUNS = $(words $(REFUSED_PARITY_PERIODS) $(REFUSED_PARITY_PERIODS))

grade-refused-parity: $(GRADE_SOURCES) tb/refused_parity_tb.sv tb/spi_host.svh $(REFUSED_PARITY_MUTANT)
	@rm -rf $(REFUSED_PARITY_DIR)
	@mkdir -p $(REFUSED_PARITY_DIR)/mutant
	@cp -r $(GRADE_SRC)/rtl $(REFUSED_PARITY_DIR)/mutant/
	@echo "Refused parity: mutant $(REFUSED_PARITY_MUTANT)"
	@patch -p1 -s -d $(REFUSED_PARITY_DIR)/mutant < $(REFUSED_PARITY_MUTANT)
	@printf '%s\n' $(DFT_CELL_MODELS) $(addprefix $(GRADE_SRC)/rtl/,$(GRADE_RTL_NAMES)) \
	    tb/refused_parity_tb.sv > $(REFUSED_PARITY_DIR)/good.f
	@printf '%s\n' $(DFT_CELL_MODELS) $(addprefix $(REFUSED_PARITY_DIR)/mutant/rtl/,$(GRADE_RTL_NAMES)) \
	    tb/refused_parity_tb.sv > $(REFUSED_PARITY_DIR)/mutant.f
	@start=$$(date +%s); \
	correct=0; \
	printf '%-7s %-7s %-9s %-8s %-8s %s\n' RTL period expected verdict seconds outcome; \
	for view in good mutant; do \
	    for period in $(REFUSED_PARITY_PERIODS); do \
	        log=$(REFUSED_PARITY_DIR)/$${view}_$$period.log; \
	        run_start=$$(date +%s); \
	        $(call dft_sim_command,$(REFUSED_PARITY_DIR)/$$view.f,refused_parity_tb,+period_ns=$$period,$$log,$(REFUSED_PARITY_THREADS)); \
	        simulation=$$?; \
	        seconds=$$(( $$(date +%s) - run_start )); \
	        line=$$(grep -h "^REFUSED PARITY PASS\|^REFUSED PARITY FAIL" $$log | tail -n 1); \
	        case "$$line" in \
	            "REFUSED PARITY PASS") verdict=pass ;; \
	            "REFUSED PARITY FAIL: watchdog"*) verdict=watchdog ;; \
	            "REFUSED PARITY FAIL"*) verdict=fail ;; \
	            *) verdict=none ;; \
	        esac; \
	        if test $$view = good; then expected=pass; else expected=fail; fi; \
	        if test $$verdict = $$expected && { test $$view = mutant || test $$simulation -eq 0; }; then \
	            outcome=correct; correct=$$((correct + 1)); \
	        else \
	            outcome="wrong, see $$log"; \
	        fi; \
	        printf '%-7s %-7s %-9s %-8s %-8s %s\n' $$view $$period $$expected $$verdict $$seconds "$$outcome"; \
	    done; \
	done; \
	echo "Refused parity: $$(( $$(date +%s) - start )) s"; \
	if test $$correct -eq $(REFUSED_PARITY_RUNS); then \
	    echo "REFUSED PARITY CHECK PASS: every good run passes, every mutant run fails"; \
	else \
	    echo "REFUSED PARITY CHECK FAIL: $$correct of $(REFUSED_PARITY_RUNS) runs as expected"; \
	    exit 1; \
	fi
