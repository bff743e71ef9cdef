# Fiesole-RXE engine partition (rxe_engine), 900-MHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 instances

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz, a DDR5-7200 transfer rate over eight
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.035]

[routing]
top_layer = "M6"

[power]                        # SRAM power assumed for IR drop, the 800-MHz figures scaled by 900/800
macro_mw.fakeram_256x128 = 3.375
macro_mw.fakeram7_64x256 = 3.375
macro_mw.fakeram7_64x21 = 0.5625

[[goal]]
figure = "die_area_um2"        # the 800-MHz grade's outline, kept
max = 22900
