# Persimmon-RWC 160 MHz functional mode

source [file join [file dirname [info script]] board.sdc]

# Core clock
create_clock -name clk -period 6.25 [get_ports clk]

# Divided clocks, defined at the test multiplexers behind the dividers
create_generated_clock -name clk_div2 -source [get_ports clk] -divide_by 2 \
    [get_pins -hierarchical {*u_div2_mux.u_mux/X}]
# The divide-by-four flop toggles on every second rising edge of clk
create_generated_clock -name clk_div4 -source [get_ports clk] -divide_by 4 \
    [get_pins -hierarchical {*u_div4_mux.u_mux/X}]

# ADC clock
create_clock -name adc_clk -period 12.5 [get_ports adc_clk]

# SPI clock
create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]

# Forwarded clocks
create_generated_clock -name ld_clk -master_clock clk_div2 -divide_by 1 \
    -source [get_pins -hierarchical {*u_div2_mux.u_mux/X}] [get_ports ld_clk]
create_generated_clock -name enc_clk -master_clock clk_div4 -divide_by 1 \
    -source [get_pins -hierarchical {*u_div4_mux.u_mux/X}] [get_ports enc_clk]
create_generated_clock -name det_clk -master_clock clk_div4 -divide_by 1 \
    -source [get_pins -hierarchical {*u_div4_mux.u_mux/X}] [get_ports det_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional mode selects the functional clocks and keeps scan shifting off
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

# ADC lanes on adc_clk
set_input_delay -clock adc_clk -max 6.5 [get_ports {adc_data0[*] adc_data1[*]}]
set_input_delay -clock adc_clk -min 0.0 [get_ports {adc_data0[*] adc_data1[*]}]

# Laser driver on ld_clk
set_output_delay -clock ld_clk -max 7.0 [get_ports {ld_code0[*] ld_code1[*] ld_enable}]
set_output_delay -clock ld_clk -min 0.0 [get_ports {ld_code0[*] ld_code1[*] ld_enable}]

# Encoder on enc_clk
set_input_delay -clock enc_clk -max 12.0 [get_ports {enc_data[*] enc_gate}]
set_input_delay -clock enc_clk -min 2.0 [get_ports {enc_data[*] enc_gate}]

# Detected data on det_clk
set_output_delay -clock det_clk -max 13.0 [get_ports {det_data[*] det_valid}]
set_output_delay -clock det_clk -min 0.0 [get_ports {det_data[*] det_valid}]

# SPI on spi_clk
set_input_delay -clock spi_clk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Scan ports on clk
# The scan outputs are gated by test_mode at the pads, so functional mode leaves them no path.
set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 2.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Reset
# rst_n is asynchronous and released through the reset synchronizers
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizers absorb any release time, so removal is not timed
set_false_path -hold -from [get_ports rst_n]

# ADC FIFO crossings
# Gray pointers, the overflow toggle and the held pairs, bounded by the core period
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
# The read pointer crosses back in Gray code, bounded by the core period as well
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# Synchronizers sample the crossing data, so hold between the clocks is not timed
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
# Hold from the core to the ADC side is not timed for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# SPI crossings
# Request toggle and held words reach the core through synchronizers
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks clk]
# Chip select also enters a core synchronizer: one core period on top of its 20 ns board delay
set_max_delay 26.25 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
# Response toggle, read word and the frame clear reach SCLK registers, bounded by its period
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_clk]
# Synchronizers and held words make hold between the clocks irrelevant
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks clk]
# Held words and the frame clear make hold from the core to SCLK irrelevant
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_clk]
