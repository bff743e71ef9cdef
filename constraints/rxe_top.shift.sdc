# rxe_top, scan shift mode

# Clocks at the shift rate (times in ps, loads in fF)
# Both still rise together, as in function mode.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Add the 20 ps that the two clock ports may stand apart to every path between them
set_clock_uncertainty -setup 55 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 30 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 30 -from [get_clocks axil_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their one timing view serves every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan shift and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets, half the shift period outside
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Scan chains
set_input_delay {*}$core_outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Record streams, west and east
set record_in [get_ports -filter "direction == input" {rec_in_* rec_out_ready}]
set record_out [get_ports -filter "direction == output" {rec_out_* rec_in_ready}]
set_input_delay {*}$core_outside -max 5000 $record_in
set_input_delay {*}$core_outside -min 0 $record_in
set_output_delay {*}$core_outside -max 5000 $record_out
set_output_delay {*}$core_outside -min 0 $record_out

# AXI4-Lite slave, north
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max 5000 $axil_in
set_input_delay {*}$axil_outside -min 0 $axil_in
set_output_delay {*}$axil_outside -max 5000 $axil_out
set_output_delay {*}$axil_outside -min 0 $axil_out

# Asynchronous resets
# Bound each reset's way to its synchronizer to under one core cycle of
# function mode, as there, so that both stages see it assert together.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn}]

# Check no hold on the resets, which act at any time and are released through a synchronizer
set_false_path -hold -from [get_ports {rst_n axil_aresetn}]
