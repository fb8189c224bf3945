include = "signoff/l15i_bank.limits.toml"
design = "designs/l15i_bank.json"

[files]
synth = "build/orfs/results/asap7/l15i_bank/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/l15i_bank/base/6_final.odb"
gds = "build/orfs/results/asap7/l15i_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/l15i_bank/constraints_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l15i_bank/constraints_shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Port budgets, version 2, in both modes
[[timing.port]]
name = "req_*"
input_ns = [0.030, 0.770]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.681]

[[timing.port]]
name = "fill_*"
input_ns = [0.010, 0.740]
output_ns = [-0.050, 0.441]

[[timing.port]]
name = "miss_*"
output_ns = [-0.050, 0.441]

[[timing.port]]
name = "ctl_*"
input_ns = [0.010, 0.740]

[[timing.port]]
name = "rst_n"
input_ns = [0.010, 0.740]

# Scan and test ports, south, stitched after global placement
[[timing.port]]
name = "scan_*"
input_ns = [-0.010, 0.670]
output_ns = [-0.070, 0.301]

[[timing.port]]
name = "test_mode"
input_ns = [-0.010, 0.670]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop on scan_en and stitches the chains"

[[macro]]
name = "fakeram_256x128"

# The bench runs the whole top, so the other level's SRAM needs its entry too
[[macro]]
name = "fakeram_256x64"

# The bank at its own ports: reset values and the report registers between misses, which the top never reads
[[extra_bench]]
top = "l15i_bank_tb"
files = ["tb/l15i_bank_tb.sv"]
plusargs = ["+test=basic +seed=1", "+test=resets +seed=2", "+test=victims +seed=3", "+test=overlap +seed=4"]
