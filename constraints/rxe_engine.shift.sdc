# rxe_engine, scan shift mode

# Core clock at the shift rate (times in ps, loads in fF)
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because their one timing view serves every corner
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Hold scan shift and test mode on
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The split of function mode (60% outside the partition), at the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share 6000

# Scan chains
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset, feed and configuration
set inputs [get_ports -filter "direction == input" {rst feed_* cfg_* span_ready}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs

# Credits, spans and configuration answers
set outputs [get_ports -filter "direction == output" {feed_credit* span_* cfg_*}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs
