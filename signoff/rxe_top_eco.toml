# The 800-MHz top with clearable event counters, made as a functional ECO on the released top's routed layout
include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top.power.toml"]
design = "designs/rxe_top_eco.json"
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/rxe_top_eco/synth/synth.v"
def = "build/rxe_top_eco/change/change.def"
gds = "build/rxe_top_eco/change/change.gds"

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

[power]
workload = "test=workload"

# The ECO starts from the released top's routed layout (its DEF), which it must keep
[frozen]
start = "build/rxe_top/eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_csr.clear_request*", "u_csr.clear_taken*"]
reason = "the change's seven flops, the six clear requests on the AXI4-Lite clock and the taken flag on the core clock, are new sinks of the released clock trees, each joined to a leaf net of its own clock next to it"

# The ECO's own targets, bounded from the patch's trial on release 1.3's
# 800-MHz top: 237 cells added (192 clear gates, 38 gates of the write decode,
# the clear requests and the taken flag, 7 flops), none removed, resized or
# moved, and 496 nets rerouted; each bound leaves 10% for the repairs of
# either grade (plan, section Clearable counters)
[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 546
