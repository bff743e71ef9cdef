# Fiesole-RXE top (rxe_top): the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 instances of the top's own

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.5                # 400 MHz, divided from the core clock
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "rec_in_*"              # record input, west
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rec_out_*"             # record output, east
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "s_axil_*"              # AXI4-Lite slave, north
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                        # SRAM power assumed for IR drop; the 64x21 class maps sit inside the partitions
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

[[goal]]
figure = "bench_bytes_per_cycle"     # sustained input bytes per core cycle, workload run
min = 15.5

[[goal]]
figure = "die_area_um2"        # two 56% partitions (201.1 um) beside an 84-um centre column, 10-um channels, die about 488 x 239 um
max = 117000
