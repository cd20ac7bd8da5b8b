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
