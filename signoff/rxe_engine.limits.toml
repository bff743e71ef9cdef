# Fiesole-RXE engine partition (rxe_engine): the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 instances

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.035]

[routing]
top_layer = "M6"

[power]                        # SRAM power assumed for IR drop
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_64x21 = 0.5

[[goal]]
figure = "die_area_um2"        # the 56% outline: 12,544 um2 of routed cells and SRAMs at RTL freeze, core 200 x 112.05 um, die 201.1 x 113.1 um
max = 22900
