# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM views are typical only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# scan shift: the tester holds scan_mode and scan_en high
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports out_*]

source /opt/signoff/sdc.tcl

# core ports
# The tester drives and strobes every port at 40% of the shift period. The reset pins reach the
# registers directly here, because scan mode bypasses their synchronizers.
set core_inputs [get_ports {in_* scan_core_in* core_rst_n}]
set core_outputs [get_ports {out_* scan_core_out*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {ahb_* scan_fabric_in fabric_rst_n} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_fabric_out} -filter "direction == output"]
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# crossings between core_clk and fabric_clk
# The test clocks stay asynchronous, and the functional crossings keep the bound and the missing hold
# check that they have in the functional mode.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# resets
# Every flop takes its scan input while scan_en is high, so a reset pin reaches no captured input in
# shift and the tester holds it steady. Its paths, which the bypass makes direct into both domains,
# are bounded to one shift period and have no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
