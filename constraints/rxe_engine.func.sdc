# rxe_engine, function mode

# The speed grade's period and port budget (ps) are the function mode's vars
# of the grade's sign-off configuration; sign-off sets them, and the flow
# passes them on in the environment.
foreach name {CORE_PERIOD_PS PARTITION_BUDGET_PS} {
  if {[info exists ::$name]} {
    set $name [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set $name $::env($name)
  } else {
    error "rxe_engine.func.sdc: $name is not set (the func mode's vars of the sign-off configuration give it)"
  }
}

# Core clock (times in ps, loads in fF)
create_clock -name core_clk -period $CORE_PERIOD_PS [get_ports clk]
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

# Hold scan shift and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The top launches every input from a register and captures every output in
# a register. Of each such path, 60% of the period lie outside the partition
# (the top's register, buffers and the wire across the top) and the rest,
# less the uncertainty, inside it: 750 and 500 ps at 1,250 ps, 667 and 444 ps
# at 1,111 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share $PARTITION_BUDGET_PS

# Reset, feed and configuration
set inputs [get_ports -filter "direction == input" {rst feed_* cfg_* span_ready}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs

# Credits, spans and configuration answers
set outputs [get_ports -filter "direction == output" {feed_credit* span_* cfg_*}]
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains, idle in this mode
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
