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

# Port budgets count from the registers' mean clock arrival, once the tree is built.
source /opt/signoff/sdc.tcl

# The tester drives every input 10 ns after the core_clk edge and strobes every output 10 ns before the next one.
set tester_inputs [get_ports {adc_data[*] adc_ovr llrf_data[*] llrf_strobe llrf_turn spi_mosi spi_cs_n}]
set tester [at_mean_arrival core_clk]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 0.0 $tester_inputs
set tester_outputs [get_ports {dac_data[*] dac_clk kick_blank spi_miso irq}]
set_output_delay {*}$tester -max 10.0 $tester_outputs
set_output_delay {*}$tester -min 0.0 $tester_outputs

# In test mode rst_n reaches every register directly through the reset bypass. The tester releases it at least half a
# shift period before the first clock edge, which is the bound.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
