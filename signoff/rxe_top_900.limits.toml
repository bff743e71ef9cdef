# Fiesole-RXE top (rxe_top), 900-MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 instances of the top's own

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz, a DDR5-7200 transfer rate over eight
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.222              # 450 MHz, divided from the core clock
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.035]

# Port budgets keep the 800-MHz grade's share of the period: 40%, 44% and 40%
[[timing.port]]
name = "rec_in_*"              # record input, west
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "rec_out_*"             # record output, east
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name = "s_axil_*"              # AXI4-Lite slave, north
modes = ["func"]
input_ns = [0.0, 0.889]
output_ns = [0.0, 0.889]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # SRAM power assumed for IR drop, scaled by 900/800; the 64x21 class maps sit inside the partitions
macro_mw.fakeram_256x128 = 3.375
macro_mw.fakeram7_64x256 = 3.375

[[goal]]
figure = "bench_bytes_per_cycle"     # sustained input bytes per core cycle, workload run
min = 15.5

[[goal]]
figure = "die_area_um2"        # the 800-MHz grade's outline, kept
max = 117000
