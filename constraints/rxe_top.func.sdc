# rxe_top, function mode

# The speed grade's periods and port budgets (ps) are the function mode's vars
# of the grade's sign-off configuration; sign-off sets them, and the flow
# passes them on in the environment.
foreach name {CORE_PERIOD_PS AXIL_PERIOD_PS RECORD_IN_BUDGET_PS RECORD_OUT_BUDGET_PS AXIL_BUDGET_PS SCAN_IDLE_BUDGET_PS} {
  if {[info exists ::$name]} {
    set $name [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set $name $::env($name)
  } else {
    error "rxe_top.func.sdc: $name is not set (the func mode's vars of the sign-off configuration give it)"
  }
}

# Clocks (times in ps, loads in fF)
# axil_clk rises with every other edge of core_clk, so the two are timed
# together as one synchronous pair.
create_clock -name core_clk -period $CORE_PERIOD_PS [get_ports clk]
create_clock -name axil_clk -period $AXIL_PERIOD_PS [get_ports axil_aclk]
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

# Hold scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Record input, west
set record_in [get_ports -filter "direction == input" rec_in_*]
set_input_delay {*}$core_outside -max $RECORD_IN_BUDGET_PS $record_in
set_input_delay {*}$core_outside -min 0 $record_in
set_output_delay {*}$core_outside -max $RECORD_IN_BUDGET_PS [get_ports rec_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rec_in_ready]

# Record output, east
set record_out [get_ports -filter "direction == output" rec_out_*]
set_output_delay {*}$core_outside -max $RECORD_OUT_BUDGET_PS $record_out
set_output_delay {*}$core_outside -min 0 $record_out
set_input_delay {*}$core_outside -max $RECORD_OUT_BUDGET_PS [get_ports rec_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_out_ready]

# AXI4-Lite slave, north
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max $AXIL_BUDGET_PS $axil_in
set_input_delay {*}$axil_outside -min 0 $axil_in
set_output_delay {*}$axil_outside -max $AXIL_BUDGET_PS $axil_out
set_output_delay {*}$axil_outside -min 0 $axil_out

# Scan chains, idle in this mode: half the core period
set_input_delay {*}$core_outside -max $SCAN_IDLE_BUDGET_PS [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $SCAN_IDLE_BUDGET_PS [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Asynchronous resets
# Bound each reset's way to its synchronizer to under one core cycle of either
# grade (1,000 ps against 1,111 and 1,250 ps), so that both stages see it
# assert together. Release is taken in by the two stages.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n axil_aresetn}]

# Check no hold on the resets, which act at any time and are released through a synchronizer
set_false_path -hold -from [get_ports {rst_n axil_aresetn}]
