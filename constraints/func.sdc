# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM views are typical only, so they take twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# functional mode: scan_en and scan_mode are tied low by the system
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports out_*]

source /opt/signoff/sdc.tcl

# input stream from the demapper
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 355 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]

# output stream to the deinterleaver
set_output_delay {*}$core_outside -max 444 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# core scan ports
# They are idle in this mode and held, as in shift, to 40% of the period.
set_input_delay {*}$core_outside -max 333 [get_ports scan_core_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_core_in*]
set_output_delay {*}$core_outside -max 333 [get_ports scan_core_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_core_out*]

# ahb-lite slave
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 1100 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_outside -max 1000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric_outside -min 0 [get_ports ahb_* -filter "direction == output"]

# fabric scan ports, idle in this mode
set_input_delay {*}$fabric_outside -max 800 [get_ports scan_fabric_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_fabric_in]
set_output_delay {*}$fabric_outside -max 800 [get_ports scan_fabric_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_fabric_out]

# resets
# The reset pins are asynchronous and enter a two-flop synchronizer on their own clock. Each is given a
# zero arrival on that clock so that its path is timed, then bounded to one period of the clock in place
# of a port budget, with no hold check.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports fabric_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports fabric_rst_n]
set_false_path -hold -from [get_ports fabric_rst_n]

# crossings between core_clk and fabric_clk
# The clocks are asynchronous. Each crossing is a synchronized level or a snapshot that is held steady
# while its handshake is open, so every crossing path is bounded to one core period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# syndrome loop
# The insert-and-merge of each pending-delta buffer is a one-cycle loop and is reported on its own:
# every path into an entry register or into the clock gate of an entry.
group_path -name syndrome_loop -to [get_pins {*u_pending.entry_*/D *u_pending.g_entry*/D *u_pending.g_entry*/ENA}]
