# Scan shift, four-state and shift IR checks

# Include after flow/flow.mk, whose stages and file lists these targets use
FLOW_BUILD ?= build
DFT_BUILD = $(FLOW_BUILD)/dft
DFT_THREADS := 2
DFT_SEED ?= 1

# Netlist and layout under check, by default the placed design; give the routed one with
# DFT_LAYOUT=build/final/persimmon
DFT_LAYOUT ?= $(FLOW_BUILD)/place/persimmon
DFT_NETLIST ?= $(DFT_LAYOUT).v
DFT_DEF ?= $(DFT_LAYOUT).def
DFT_SPEF ?= $(wildcard $(DFT_LAYOUT).spef)

# Extraction rules for a routed layout, whose wires the shift IR then extracts; empty for the
# placed one, whose loads are estimated
DFT_RCX_RULES ?=
DFT_CHAIN_LIST ?= $(FLOW_BUILD)/global/scan_chains.tsv
DFT_RTL_FILES ?= $(RTL_FILES)

# Kit models of the cells, pads and SRAMs
DFT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
DFT_CELL_MODELS = \
    $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(DFT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(DFT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(DFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: scan-shift four-state shift-ir

# The placed netlist comes with the placed layout
$(FLOW_BUILD)/place/persimmon.v: $(PLACED_DEF) ;

# Shift a random load through every chain, capture once and shift out
# The chains are traced in the netlist first; the simulation runs even when the trace finds
# a fault, so that both verdicts are seen.
SCAN_DIR = $(DFT_BUILD)/scan_shift
scan-shift: $(DFT_NETLIST) $(DFT_CHAIN_LIST) tb/scan_shift_tb.sv scripts/scan_shift.py
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	@printf '%s\n' $(DFT_CELL_MODELS) $(DFT_NETLIST) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@start=$$(date +%s); \
	python3 scripts/scan_shift.py $(DFT_NETLIST) $(DFT_CHAIN_LIST) $(SCAN_DIR) > $(SCAN_DIR)/trace.log 2>&1; \
	trace=$$?; \
	cat $(SCAN_DIR)/trace.log; \
	$(call dft_sim_command,$(SCAN_DIR)/files.f,scan_shift_tb,+scan_dir=$(SCAN_DIR) +seed=$(DFT_SEED) +activity_vcd=$(SCAN_DIR)/activity.vcd,$(SCAN_DIR)/sim.log); \
	simulation=$$?; \
	grep -h "^Scan\|^SCAN\|rror" $(SCAN_DIR)/sim.log; \
	echo "Scan: $(DFT_NETLIST), $$(( $$(date +%s) - start )) s"; \
	test $$trace -eq 0 && test $$simulation -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/sim.log

# Reset from an unknown start and check every control output for X and Z, on the RTL and
# on the netlist
FOUR_STATE_DIR = $(DFT_BUILD)/four_state
four-state: $(DFT_RTL_FILES) $(DFT_NETLIST) tb/four_state_tb.sv tb/spi_host.svh
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(DFT_CELL_MODELS) $(DFT_RTL_FILES) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/rtl.f
	@printf '%s\n' $(DFT_CELL_MODELS) $(DFT_NETLIST) tb/four_state_tb.sv > $(FOUR_STATE_DIR)/netlist.f
	@status=0; \
	for view in rtl netlist; do \
	    start=$$(date +%s); \
	    $(call dft_sim_command,$(FOUR_STATE_DIR)/$$view.f,four_state_tb,+seed=$(DFT_SEED),$(FOUR_STATE_DIR)/$$view.log) || status=1; \
	    grep -q "^FOUR-STATE PASS" $(FOUR_STATE_DIR)/$$view.log || status=1; \
	    grep -h "^Four-state\|^FOUR-STATE\|rror" $(FOUR_STATE_DIR)/$$view.log | sed "s/^/$$view: /"; \
	    echo "$$view: $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# Static drop of each rail in each quarter of the shift period, from the shift activity
SHIFT_IR_DIR = $(DFT_BUILD)/shift_ir
shift-ir: scan-shift $(DFT_DEF) $(BOND_PAD_LEF) scripts/shift_ir.py scripts/shift_ir.tcl
	@rm -rf $(SHIFT_IR_DIR)
	@mkdir -p $(SHIFT_IR_DIR)
	@python3 scripts/shift_ir.py $(DFT_NETLIST) $(SCAN_DIR)/activity.vcd $(SHIFT_IR_DIR)
	@start=$$(date +%s); \
	SHIFT_IR_DEF=$(DFT_DEF) SHIFT_IR_SPEF=$(DFT_SPEF) SHIFT_IR_RCX_RULES=$(DFT_RCX_RULES) SHIFT_IR_ACTIVITY=$(SHIFT_IR_DIR) \
	    openroad -threads $(DFT_THREADS) -no_splash -exit -log $(SHIFT_IR_DIR)/shift_ir.log \
	    scripts/shift_ir.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -h "^Shift IR\|^SHIFT IR\|ERROR\|^Error" $(SHIFT_IR_DIR)/shift_ir.log; \
	echo "Shift IR: $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "^SHIFT IR PASS" $(SHIFT_IR_DIR)/shift_ir.log

# Hold one bit stuck in each memory in turn and run the bench's BIST test on each
# A run passes only when every BIST run flags that memory and no other. The bench itself
# reports the flagged runs as failures, so its exit status is not read here. The target fails
# unless all six runs pass.
BIST_FAULT_DIR = $(DFT_BUILD)/bist_fault
BIST_FAULT_MEMORIES = 0 1 2 3 4 5
BIST_FAULT_JOBS ?= 3
BIST_FAULT_THREADS ?= 1

# Core clock of the runs, such as +period_ns=6.2522 for a speed grade; empty for the testbench's own
BIST_FAULT_PERIOD ?=

# Site of the fault: storage (a bit of the model's array) or pin (a bit of the read data)
BIST_FAULT_SITE ?= storage

# Stuck bit of each memory: word, bit and value
BIST_FAULT_0 ?= 0 0 1
BIST_FAULT_1 ?= 255 31 0
BIST_FAULT_2 ?= 37 17 0
BIST_FAULT_3 ?= 128 9 1
BIST_FAULT_4 ?= 201 63 0
BIST_FAULT_5 ?= 3 40 1

# Memory that each run expects to fail, the forced one unless BIST_FAULT_EXPECT_N is given
bist_fault_expect = $(or $(BIST_FAULT_EXPECT_$(1)),$(1))

.PHONY: bist-fault bist-fault-runs bist-results $(addprefix bist-fault-memory,$(BIST_FAULT_MEMORIES))
bist-fault: $(DFT_NETLIST) tb/persimmon_tb.sv tb/bist_fault_tb.sv
	@rm -rf $(BIST_FAULT_DIR)
	@mkdir -p $(BIST_FAULT_DIR)
	@printf '%s\n' $(DFT_CELL_MODELS) $(DFT_NETLIST) tb/persimmon_tb.sv tb/bist_fault_tb.sv > $(BIST_FAULT_DIR)/files.f
	@echo "BIST fault: $(DFT_NETLIST), $(BIST_FAULT_SITE) faults, $(BIST_FAULT_JOBS) runs side by side"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(BIST_FAULT_JOBS) bist-fault-runs; \
	passed=0; \
	for memory in $(BIST_FAULT_MEMORIES); do \
	    log=$(BIST_FAULT_DIR)/memory$$memory.log; \
	    verdict=$$(grep -h "^BIST FAULT PASS\|^BIST FAULT FAIL" $$log 2>/dev/null | tail -n 1); \
	    seconds=$$(sed -n "s/^BIST fault time: //p" $$log 2>/dev/null); \
	    case "$$verdict" in \
	        "BIST FAULT PASS"*) passed=$$((passed + 1)) ;; \
	        "") verdict="BIST FAULT FAIL: memory $$memory, no verdict in $$log" ;; \
	    esac; \
	    echo "$$verdict, $${seconds:-no time}"; \
	done; \
	echo "BIST fault: $$(( $$(date +%s) - start )) s"; \
	if test $$passed -eq 6; then \
	    echo "BIST FAULT PASS: 6 of 6 runs pass, each memory flagged alone"; \
	else \
	    echo "BIST FAULT FAIL: $$passed of 6 runs pass"; \
	    exit 1; \
	fi

bist-fault-runs: $(addprefix bist-fault-memory,$(BIST_FAULT_MEMORIES))

# Run the bench with the stuck bit of one memory
# The simulator's status is not read, and a run without a verdict line fails in bist-fault.
$(addprefix bist-fault-memory,$(BIST_FAULT_MEMORIES)): bist-fault-memory%:
	@echo "BIST fault: memory $* running"
	@start=$$(date +%s); \
	$(call dft_sim_command,$(BIST_FAULT_DIR)/files.f,bist_fault_tb,$(call bist_fault_defines,$(word 1,$(BIST_FAULT_$*)),$(word 2,$(BIST_FAULT_$*))) \
	    +test=bist +keep_going +fault_memory=$* +expect_memory=$(call bist_fault_expect,$*) \
	    +fault_value=$(word 3,$(BIST_FAULT_$*)) +fault_site=$(BIST_FAULT_SITE) $(BIST_FAULT_PERIOD),$(BIST_FAULT_DIR)/memory$*.log,$(BIST_FAULT_THREADS)); \
	echo "BIST fault time: $$(( $$(date +%s) - start )) s" >> $(BIST_FAULT_DIR)/memory$*.log

# Result of each memory in the sign-off's gate simulation of the final netlist, from every start
BIST_SIGNOFF ?= $(FLOW_BUILD)/signoff/persimmon
BIST_LOGS = $(BIST_SIGNOFF)/gatesim/final
bist-results:
	@echo "BIST results: $(BIST_LOGS), test=bist"
	@printf '%-7s %-5s %-5s %-5s %-5s %-5s %-5s %-5s %s\n' start all m0 m1 m2 m3 m4 m5 bench
	@status=0; found=0; \
	for start in seed1 seed2 seed3 ones; do \
	    log=$(BIST_LOGS)/run.test=bist.$$start.log; \
	    test -f $$log || { echo "$$start: no log $$log"; status=1; continue; }; \
	    found=$$((found + 1)); \
	    row="$$start"; \
	    for run in all "memory 0" "memory 1" "memory 2" "memory 3" "memory 4" "memory 5"; do \
	        result=$$(sed -n "s/.* BIST $$run: BIST_RESULT \([0-9a-f]*\) .*/\1/p" $$log | tail -n 1); \
	        case "$$result" in \
	            00000100) row="$$row pass "; ;; \
	            "") row="$$row none "; status=1 ;; \
	            *) row="$$row $$result"; status=1 ;; \
	        esac; \
	    done; \
	    if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then bench=pass; else bench=fail; status=1; fi; \
	    printf '%-7s %-5s %-5s %-5s %-5s %-5s %-5s %-5s %s\n' $$row $$bench; \
	done; \
	test $$found -eq 4 || status=1; \
	if test $$status -eq 0; then echo "BIST RESULTS PASS"; else echo "BIST RESULTS FAIL"; fi; \
	exit $$status
