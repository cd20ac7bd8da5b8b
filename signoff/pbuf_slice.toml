# pbuf_slice sign-off configuration
include = "signoff/pbuf_slice.limits.toml"
design = "designs/pbuf_slice.json"

[files]
synth = "build/pbuf_slice/synth/pbuf_slice.v"
def = "build/pbuf_slice/pbuf_slice_final.def"
gds = "build/pbuf_slice/orfs/results/asap7/pbuf_slice/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pbuf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbuf_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pbuf_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pbuf_slice.sdc"]

# Port budgets, as derived in the slice SDC
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ig_in*"]
input_ns = [0.03, 0.43]

[[timing.port]]
name = ["ig_out*"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rd_in*"]
input_ns = [0.03, 0.478]

[[timing.port]]
name = ["rd_out*"]
output_ns = [0.0, 0.172]

[[timing.port]]
name = ["rt_in*", "er_in*", "fs_in*"]
input_ns = [0.03, 0.172]

[[timing.port]]
name = ["rt_out*", "er_out*", "fs_out*"]
output_ns = [0.0, 0.478]

[[timing.port]]
name = ["cl_rx_*", "cl_tx_ready", "rst_n", "mbist_run"]
input_ns = [0.02, 0.417]

[[timing.port]]
name = ["cl_tx_data*", "cl_tx_last", "cl_tx_valid", "cl_rx_ready", "mbist_done", "mbist_fail"]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["slice_id*"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.02, 0.4166]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.4166]

# Macros
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
