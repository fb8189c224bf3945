include = "signoff/l15i_decomp.limits.toml"
design = "designs/l15i_decomp.json"

[files]
synth = "build/orfs/results/asap7/l15i_decomp/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/l15i_decomp/base/6_final.odb"
gds = "build/orfs/results/asap7/l15i_decomp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/l15i_decomp/constraints_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l15i_decomp/constraints_shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Port budgets, version 2, in both modes
[[timing.port]]
name = "fill_*"
input_ns = [0.090, 0.570]
output_ns = [-0.040, 0.401]

[[timing.port]]
name = "job_*"
input_ns = [0.060, 0.420]
output_ns = [-0.040, 0.761]

[[timing.port]]
name = "cin_*"
input_ns = [0.060, 0.420]

[[timing.port]]
name = "dict_*"
input_ns = [0.060, 0.420]
output_ns = [-0.040, 0.761]

[[timing.port]]
name = "rst_n"
input_ns = [0.060, 0.420]

# Scan and test ports, south, stitched after global placement
[[timing.port]]
name = "scan_*"
input_ns = [-0.030, 0.640]
output_ns = [0.040, 0.651]

[[timing.port]]
name = "test_mode"
input_ns = [-0.030, 0.640]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop on scan_en and stitches the chains"

[[macro]]
name = "fakeram_256x64"
