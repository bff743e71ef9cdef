include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top.power.toml"]
design = "design.json"
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/rxe_top/synth/synth.v"
def = "build/rxe_top/eco/eco.def"
gds = "build/rxe_top/eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxe_top.func.sdc"]
# The grade's periods and port budgets; the scan ports, idle here, get half the core period
vars = { CORE_PERIOD_PS = "1250", AXIL_PERIOD_PS = "2500", RECORD_IN_BUDGET_PS = "500", RECORD_OUT_BUDGET_PS = "550", AXIL_BUDGET_PS = "1000", SCAN_IDLE_BUDGET_PS = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.v"]

[[macro]]
name = "rxe_engine"
lef = "build/rxe_engine/views/rxe_engine.lef"
gds = "build/rxe_engine/eco/eco.gds"
lib = { slow = "build/rxe_engine/views/rxe_engine_SS.lib", typical = "build/rxe_engine/views/rxe_engine_TT.lib", fast = "build/rxe_engine/views/rxe_engine_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement; each partition's scan input, which only its first scan flop reads and only with scan_en at 1, is rewired to the last top flop of its chain"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "registers are 32-bit words: address bits [1:0] and the protection types are ignored (Fiesole-RXE interface, section AXI4-Lite)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_aresetn"]
modes = ["func"]
reason = "outside asynchronous resets, each through its own two-stage synchronizer"

[[extra_bench]]
top = "rxe_top_gating_tb"
files = ["tb/rxe_top_harness.sv", "tb/rxe_top_gating_tb.sv"]
plusargs = ["+test=window", "+test=malformed", "+test=parity", "+test=tags"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "rxe_top_reset_tb"
files = ["tb/rxe_top_harness.sv", "tb/rxe_top_reset_tb.sv"]
plusargs = ["+test=class_map_reset", "+test=rules_reset", "+test=core_reset_status"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"

# Release 1.5's power target at the workload, 10% under release 1.4's 233.7 mW (plan, section Power targets of release 1.5)
[[goal]]
figure = "power_mw"
max = 210.3
