# Simulator command lines of the scan, four-state and shift IR checks

# Threads of the simulator in these checks
DFT_SIM_THREADS := 2

# The kit's cell models run without their timing paths and checks; the SRAM models need
# FUNCTIONAL for their behavioral cores
DFT_SIM_OPTIONS := -nospecify +define+FUNCTIONAL

# Four-state simulation: $(1) file list, $(2) testbench top, $(3) plusargs, $(4) log, and
# $(5) threads if not DFT_SIM_THREADS
dft_sim_command = poppy sim -f $(1) --top $(2) --threads $(or $(5),$(DFT_SIM_THREADS)) \
    --build-threads $(or $(5),$(DFT_SIM_THREADS)) $(DFT_SIM_OPTIONS) $(3) > $(4) 2>&1

# Word and bit that the BIST fault run holds stuck
# Poppy holds a force on one bit of one word of a model's memory array, which the language
# leaves out, and warns at each such force. A word or bit outside the array holds nothing and
# is not reported, so the testbench reads the forced bit back.
bist_fault_defines = +define+BIST_FAULT_WORD=$(1) +define+BIST_FAULT_BIT=$(2)
