# Persimmon-RWC sign-off configuration
include = "signoff/persimmon.limits.toml"
design = "design.json"

# The layout under judgement; -D layout=build/place/persimmon.def judges the placed one
[vars]
layout = "build/final/persimmon"

[files]
synth = "build/synth/persimmon.v"
def = "$layout.def"
gds = "$layout.gds"

# The kit's own views: its technology LEF holds the TopMetal via rules that the grid uses
# The bond pads are the flow platform's, placed on the bond side of every pad cell
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Pad cells' timing views beside each corner's
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Power and IR drop over the steady read of the workload run
# The run's first quarter is acquisition, and after the read it reads the accumulators out over SPI.
[power]
workload = "test=workload"
from_ns = "read_steady_start_ns"
to_ns = "read_steady_end_ns"

# Tester-side budgets for the scan ports, and for every port in the test modes
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The output pads drive the 10 pF board load, beyond their Liberty capacitance limit
[[timing.macro_pin]]
name = ["u_pad_e*/pad", "u_pad_n0*/pad", "u_pad_n16_enc_clk/pad", "u_pad_s15_spi_miso/pad", "u_pad_s1*_scan_out_*/pad"]
reason = "the board load of 10 pF lies beyond the pad's max_capacitance but inside its delay tables"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enables are added by the layout flow"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, released through a two-flop synchronizer in the core and ADC clock domains"
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed so that the tester drives every clear"
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.write_gray*", "u_core.u_adc_fifo.read_gray*", "u_core.u_adc_fifo.overflow_toggle", "u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.done_toggle", "u_core.u_spi_regs.response_toggle", "spi_cs_n"]
reason = "Gray-coded FIFO pointers, toggles of the FIFO overflow and the SPI handshake, and the SPI select"
[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.storage*", "u_core.u_spi_regs.held_*", "u_core.u_spi_regs.read_word*"]
reason = "FIFO words and SPI held words, read only after the synchronized pointer or toggle shows them"

# The kit's extra DRC rules run on one core and take over an hour on this die
[decks]
extra_rules = false

# Registers clocked apart on purpose
[[timing.offset]]
name = ["u_core.u_clock_reset.clock_generation_div2*", "u_core.u_clock_reset.clock_generation_div4*"]
reason = "the dividers are clocked ahead of the tree so that the divided registers line up with the core registers; in the test modes their only port path is the bypassed asynchronous reset"

# Clears that reach the SPI clock domain, which has no synchronizer because SCLK runs only in frames
[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.frame_allowed"]
reason = "frame_allowed rises only while spi_cs_n holds the frame logic cleared, so its change never meets an SCLK edge"
[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset_sync.stage2"]
reason = "the core reset is released only while SCLK is stopped, because spi_cs_n must be high during reset and for 100 ns after it"
