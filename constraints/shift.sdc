# CLOCKS
# Every clock pad is driven by the tester at 25 MHz, each domain shifting on its own pad.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# MARGINS
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# MODE
# Scan shift holds test_mode and scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# TESTER
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {dac_data[*] dac_clk kick_blank spi_miso irq}]

# The tester drives every input 10 ns after the core_clk edge and strobes every output 10 ns before the next one.
set tester_inputs [get_ports {adc_data[*] adc_ovr llrf_data[*] llrf_strobe llrf_turn spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 10.0 $tester_inputs
set tester_outputs [get_ports {dac_data[*] dac_clk kick_blank spi_miso irq}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# In test mode rst_n reaches every register directly through the reset bypass. The tester releases it at least half a
# shift period before the first clock edge, which is the bound.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# No chain crosses a domain, and with scan_en high every flop loads its scan input, so the functional paths between
# the three clocks carry no shifted data in this mode. They keep a bound of one shift period and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {adc_clk spi_sck}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks {core_clk spi_sck}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks {core_clk adc_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {adc_clk spi_sck}]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks {core_clk spi_sck}]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks {core_clk adc_clk}]
