include = "signoff/rxe_engine.limits.toml"
design = "designs/rxe_engine.json"

[files]
synth = "build/rxe_engine/synth/synth.v"
def = "build/rxe_engine/eco/eco.def"
gds = "build/rxe_engine/eco/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxe_engine.func.sdc"]
# The grade's period, and the top's share of each port path (60% of it)
vars = { CORE_PERIOD_PS = "1250", PARTITION_BUDGET_PS = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/rxe_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/macros/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# The gate check binds into the design, which the design's own bench may not do
[[extra_bench]]
top = "rxe_engine_tb"
files = ["tb/rxe_engine_tb.sv", "tb/rxe_engine_gate_check.sv"]
plusargs = ["+test=lengths"]
timescale = "1ns/1ps"

# Own rule set over every tag, with feed pauses, port stalls and a reset in traffic
[[extra_bench]]
top = "rxe_engine_gating_tb"
files = ["tb/rxe_engine_harness.sv", "tb/rxe_engine_gating_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

[power]
workload = "test=workload"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Release 1.5's power target at the workload, 10% under release 1.4's 48.95 mW (plan, section Power targets of release 1.5)
[[goal]]
figure = "power_mw"
max = 44.0
