include = "signoff/l15i_top.limits.toml"
design = "designs/l15i_top.json"

[vars]
top = "build/orfs/results/asap7/l15i_top/base"
views = "build/orfs/abstracts"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/l15i_top/constraints_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l15i_top/constraints_shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports, as the test ports' constraints give them
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode keeps the functional budgets
[[timing.port]]
name = "core*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Scan, with the partitions' stitched scan inputs held at the RTL's tie
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0, "u_decomp/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop on scan_en and stitches the chains, the partitions' chains included. A partition's scan inputs keep the RTL's tie here, because the partition's own equivalence shows them unread while its scan_en is 0, and the top compares that scan_en pin"

# Inputs that the design has no use for
[[allow]]
what = "unread_input"
names = [
    "core0_req_addr[0]", "core0_req_addr[1]", "core0_req_addr[2]", "core0_req_addr[3]", "core0_req_addr[4]",
    "core1_req_addr[0]", "core1_req_addr[1]", "core1_req_addr[2]", "core1_req_addr[3]", "core1_req_addr[4]",
    "core2_req_addr[0]", "core2_req_addr[1]", "core2_req_addr[2]", "core2_req_addr[3]", "core2_req_addr[4]",
    "core3_req_addr[0]", "core3_req_addr[1]", "core3_req_addr[2]", "core3_req_addr[3]", "core3_req_addr[4]",
]
reason = "a fetch is 32 bytes, so the specification ignores address bits [4:0]"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the block counts the beats of every burst from its own ARLEN, and the specification gives RLAST no role"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "the block makes no exclusive reads, and SLVERR and DECERR (RRESP[1] set) are handled alike"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, and so are IDLE and BUSY, so HTRANS[1] alone tells a transfer"

[[allow]]
what = "unread_input"
names = [
    "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]",
    "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
]
reason = "no register has a writable bit there (CONTROL and COMMAND use [1:0], the base registers [31:11])"

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read address is 32-byte aligned"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "the longest burst is a line read of five beats (17 units of 8 bytes from the last unit of a beat)"

# Clock-domain crossings, all of them in u_cdc, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.status_ack"]
reason = "command request and status acknowledge into clk, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack", "u_cdc.status_req"]
reason = "command acknowledge and status request into hclk, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.g_copies.g_copy[8].u_stage3"]
reason = "the synchronized clk-domain reset (the control group's copy of the third stage), which the hclk side reads as STATUS.CLK_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_*"]
reason = "command holding register, unchanged from the request until the acknowledge and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = [
    "u_cdc.snap_dict_loaded", "u_cdc.snap_dict_failed", "u_cdc.snap_ports_open",
    "u_cdc.snap_miss_count", "u_cdc.snap_error_count", "u_cdc.snap_parity_count",
]
reason = "status holding register, unchanged from the request until the acknowledge and copied on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts at once through its own reset synchronizer and releases on its own clock, rst_n three edges later and hresetn two"

# Kit SRAMs: the block index here, the data SRAMs inside the banks
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Hardened partitions, with the views that the top was built with
[[macro]]
name = "l15i_bank"
lef = "$views/l15i_bank/l15i_bank.lef"
gds = "build/orfs/results/asap7/l15i_bank/base/6_final.gds"
lib = { slow = "$views/l15i_bank/l15i_bank_slow.lib", typical = "$views/l15i_bank/l15i_bank_typical.lib", fast = "$views/l15i_bank/l15i_bank_fast.lib" }

[[macro]]
name = "l15i_decomp"
lef = "$views/l15i_decomp/l15i_decomp.lef"
gds = "build/orfs/results/asap7/l15i_decomp/base/6_final.gds"
lib = { slow = "$views/l15i_decomp/l15i_decomp_slow.lib", typical = "$views/l15i_decomp/l15i_decomp_typical.lib", fast = "$views/l15i_decomp/l15i_decomp_fast.lib" }


# Bump sites, generated by flow/l15i_top/bump_sites.py from the floorplan: do not edit
[power]
sources.VDD = [
    ["M9", 11.796, 24.295], ["M9", 11.796, 30.295], ["M9", 11.796, 36.295],
    ["M9", 61.796, 24.295], ["M9", 61.796, 30.295], ["M9", 61.796, 36.295],
    ["M9", 111.796, 24.295], ["M9", 111.796, 30.295], ["M9", 111.796, 36.295],
    ["M9", 161.796, 24.295], ["M9", 161.796, 30.295], ["M9", 161.796, 36.295],
    ["M9", 211.796, 24.295], ["M9", 211.796, 30.295], ["M9", 211.796, 36.295],
    ["M9", 261.796, 24.295], ["M9", 261.796, 30.295], ["M9", 261.796, 36.295],
    ["M9", 311.796, 24.295], ["M9", 311.796, 30.295], ["M9", 311.796, 36.295],
    ["M9", 361.796, 24.295], ["M9", 361.796, 30.295], ["M9", 361.796, 36.295],
    ["M9", 411.796, 24.295], ["M9", 411.796, 30.295], ["M9", 411.796, 36.295],
    ["M9", 11.796, 74.295], ["M9", 11.796, 80.295], ["M9", 11.796, 86.295],
    ["M9", 61.796, 74.295], ["M9", 61.796, 80.295], ["M9", 61.796, 86.295],
    ["M9", 111.796, 74.295], ["M9", 111.796, 80.295], ["M9", 111.796, 86.295],
    ["M9", 161.796, 74.295], ["M9", 161.796, 80.295], ["M9", 161.796, 86.295],
    ["M9", 211.796, 74.295], ["M9", 211.796, 80.295], ["M9", 211.796, 86.295],
    ["M9", 261.796, 74.295], ["M9", 261.796, 80.295], ["M9", 261.796, 86.295],
    ["M9", 311.796, 74.295], ["M9", 311.796, 80.295], ["M9", 311.796, 86.295],
    ["M9", 361.796, 74.295], ["M9", 361.796, 80.295], ["M9", 361.796, 86.295],
    ["M9", 411.796, 74.295], ["M9", 411.796, 80.295], ["M9", 411.796, 86.295],
    ["M9", 11.796, 124.295], ["M9", 11.796, 130.295], ["M9", 11.796, 136.295],
    ["M9", 61.796, 124.295], ["M9", 61.796, 130.295], ["M9", 61.796, 136.295],
    ["M9", 111.796, 124.295], ["M9", 111.796, 130.295], ["M9", 111.796, 136.295],
    ["M9", 161.796, 124.295], ["M9", 161.796, 130.295], ["M9", 161.796, 136.295],
    ["M9", 211.796, 124.295], ["M9", 211.796, 130.295], ["M9", 211.796, 136.295],
    ["M9", 261.796, 124.295], ["M9", 261.796, 130.295], ["M9", 261.796, 136.295],
    ["M9", 311.796, 124.295], ["M9", 311.796, 130.295], ["M9", 311.796, 136.295],
    ["M9", 361.796, 124.295], ["M9", 361.796, 130.295], ["M9", 361.796, 136.295],
    ["M9", 411.796, 124.295], ["M9", 411.796, 130.295], ["M9", 411.796, 136.295],
    ["M9", 11.796, 174.295], ["M9", 11.796, 180.295], ["M9", 11.796, 186.295],
    ["M9", 61.796, 174.295], ["M9", 61.796, 180.295], ["M9", 61.796, 186.295],
    ["M9", 111.796, 174.295], ["M9", 111.796, 180.295], ["M9", 111.796, 186.295],
    ["M9", 161.796, 174.295], ["M9", 161.796, 180.295], ["M9", 161.796, 186.295],
    ["M9", 211.796, 174.295], ["M9", 211.796, 180.295], ["M9", 211.796, 186.295],
    ["M9", 261.796, 174.295], ["M9", 261.796, 180.295], ["M9", 261.796, 186.295],
    ["M9", 311.796, 174.295], ["M9", 311.796, 180.295], ["M9", 311.796, 186.295],
    ["M9", 361.796, 174.295], ["M9", 361.796, 180.295], ["M9", 361.796, 186.295],
    ["M9", 411.796, 174.295], ["M9", 411.796, 180.295], ["M9", 411.796, 186.295],
]
sources.VSS = [
    ["M9", 9.296, 49.295], ["M9", 9.296, 55.295], ["M9", 9.296, 61.295],
    ["M9", 59.296, 49.295], ["M9", 59.296, 55.295], ["M9", 59.296, 61.295],
    ["M9", 109.296, 49.295], ["M9", 109.296, 55.295], ["M9", 109.296, 61.295],
    ["M9", 159.296, 49.295], ["M9", 159.296, 55.295], ["M9", 159.296, 61.295],
    ["M9", 209.296, 49.295], ["M9", 209.296, 55.295], ["M9", 209.296, 61.295],
    ["M9", 259.296, 49.295], ["M9", 259.296, 55.295], ["M9", 259.296, 61.295],
    ["M9", 309.296, 49.295], ["M9", 309.296, 55.295], ["M9", 309.296, 61.295],
    ["M9", 359.296, 49.295], ["M9", 359.296, 55.295], ["M9", 359.296, 61.295],
    ["M9", 409.296, 49.295], ["M9", 409.296, 55.295], ["M9", 409.296, 61.295],
    ["M9", 9.296, 99.295], ["M9", 9.296, 105.295], ["M9", 9.296, 111.295],
    ["M9", 59.296, 99.295], ["M9", 59.296, 105.295], ["M9", 59.296, 111.295],
    ["M9", 109.296, 99.295], ["M9", 109.296, 105.295], ["M9", 109.296, 111.295],
    ["M9", 159.296, 99.295], ["M9", 159.296, 105.295], ["M9", 159.296, 111.295],
    ["M9", 209.296, 99.295], ["M9", 209.296, 105.295], ["M9", 209.296, 111.295],
    ["M9", 259.296, 99.295], ["M9", 259.296, 105.295], ["M9", 259.296, 111.295],
    ["M9", 309.296, 99.295], ["M9", 309.296, 105.295], ["M9", 309.296, 111.295],
    ["M9", 359.296, 99.295], ["M9", 359.296, 105.295], ["M9", 359.296, 111.295],
    ["M9", 409.296, 99.295], ["M9", 409.296, 105.295], ["M9", 409.296, 111.295],
    ["M9", 9.296, 149.295], ["M9", 9.296, 155.295], ["M9", 9.296, 161.295],
    ["M9", 59.296, 149.295], ["M9", 59.296, 155.295], ["M9", 59.296, 161.295],
    ["M9", 109.296, 149.295], ["M9", 109.296, 155.295], ["M9", 109.296, 161.295],
    ["M9", 159.296, 149.295], ["M9", 159.296, 155.295], ["M9", 159.296, 161.295],
    ["M9", 209.296, 149.295], ["M9", 209.296, 155.295], ["M9", 209.296, 161.295],
    ["M9", 259.296, 149.295], ["M9", 259.296, 155.295], ["M9", 259.296, 161.295],
    ["M9", 309.296, 149.295], ["M9", 309.296, 155.295], ["M9", 309.296, 161.295],
    ["M9", 359.296, 149.295], ["M9", 359.296, 155.295], ["M9", 359.296, 161.295],
    ["M9", 409.296, 149.295], ["M9", 409.296, 155.295], ["M9", 409.296, 161.295],
    ["M9", 9.296, 199.295], ["M9", 9.296, 205.295], ["M9", 9.296, 211.295],
    ["M9", 59.296, 199.295], ["M9", 59.296, 205.295], ["M9", 59.296, 211.295],
    ["M9", 109.296, 199.295], ["M9", 109.296, 205.295], ["M9", 109.296, 211.295],
    ["M9", 159.296, 199.295], ["M9", 159.296, 205.295], ["M9", 159.296, 211.295],
    ["M9", 209.296, 199.295], ["M9", 209.296, 205.295], ["M9", 209.296, 211.295],
    ["M9", 259.296, 199.295], ["M9", 259.296, 205.295], ["M9", 259.296, 211.295],
    ["M9", 309.296, 199.295], ["M9", 309.296, 205.295], ["M9", 309.296, 211.295],
    ["M9", 359.296, 199.295], ["M9", 359.296, 205.295], ["M9", 359.296, 211.295],
    ["M9", 409.296, 199.295], ["M9", 409.296, 205.295], ["M9", 409.296, 211.295],
]
# End of the generated bump sites
