# pbuf top sign-off configuration
include = "signoff/pbuf.limits.toml"
design = "design.json"

[files]
synth = "build/pbuf/synth.v"
def = "build/pbuf/final.def"
gds = "build/pbuf/orfs/results/asap7/pbuf/base/6_final.gds"

# Modes: one SDC, which reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/pbuf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbuf.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pbuf.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pbuf.sdc"]

# Macros: the hardened slice, and the SRAMs inside it
[[macro]]
name = "pbuf_slice"
lef = "build/pbuf_slice/abstract/pbuf_slice.lef"
gds = "build/pbuf_slice/orfs/results/asap7/pbuf_slice/base/6_final.gds"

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
reason = "the top's scan segments are stitched after global placement, ahead of each slice's four"

# Supply: bumps on a 50 um grid, VDD and VSS alternating, each fed at three points on its
# own M9 strap under the 16 um pad (VDD strap 4 um west of the bump centre, VSS 4 um east)
[power]
sources.VDD = [
  ["M9", 21.0, 39.0], ["M9", 21.0, 45.0], ["M9", 21.0, 51.0], ["M9", 21.0, 139.0], ["M9", 21.0, 145.0], ["M9", 21.0, 151.0],
  ["M9", 21.0, 239.0], ["M9", 21.0, 245.0], ["M9", 21.0, 251.0], ["M9", 21.0, 339.0], ["M9", 21.0, 345.0], ["M9", 21.0, 351.0],
  ["M9", 71.0, 89.0], ["M9", 71.0, 95.0], ["M9", 71.0, 101.0], ["M9", 71.0, 189.0], ["M9", 71.0, 195.0], ["M9", 71.0, 201.0],
  ["M9", 71.0, 289.0], ["M9", 71.0, 295.0], ["M9", 71.0, 301.0], ["M9", 71.0, 389.0], ["M9", 71.0, 395.0], ["M9", 71.0, 401.0],
  ["M9", 121.0, 39.0], ["M9", 121.0, 45.0], ["M9", 121.0, 51.0], ["M9", 121.0, 139.0], ["M9", 121.0, 145.0], ["M9", 121.0, 151.0],
  ["M9", 121.0, 239.0], ["M9", 121.0, 245.0], ["M9", 121.0, 251.0], ["M9", 121.0, 339.0], ["M9", 121.0, 345.0], ["M9", 121.0, 351.0],
  ["M9", 171.0, 89.0], ["M9", 171.0, 95.0], ["M9", 171.0, 101.0], ["M9", 171.0, 189.0], ["M9", 171.0, 195.0], ["M9", 171.0, 201.0],
  ["M9", 171.0, 289.0], ["M9", 171.0, 295.0], ["M9", 171.0, 301.0], ["M9", 171.0, 389.0], ["M9", 171.0, 395.0], ["M9", 171.0, 401.0],
  ["M9", 221.0, 39.0], ["M9", 221.0, 45.0], ["M9", 221.0, 51.0], ["M9", 221.0, 139.0], ["M9", 221.0, 145.0], ["M9", 221.0, 151.0],
  ["M9", 221.0, 239.0], ["M9", 221.0, 245.0], ["M9", 221.0, 251.0], ["M9", 221.0, 339.0], ["M9", 221.0, 345.0], ["M9", 221.0, 351.0],
  ["M9", 271.0, 89.0], ["M9", 271.0, 95.0], ["M9", 271.0, 101.0], ["M9", 271.0, 189.0], ["M9", 271.0, 195.0], ["M9", 271.0, 201.0],
  ["M9", 271.0, 289.0], ["M9", 271.0, 295.0], ["M9", 271.0, 301.0], ["M9", 271.0, 389.0], ["M9", 271.0, 395.0], ["M9", 271.0, 401.0],
  ["M9", 321.0, 39.0], ["M9", 321.0, 45.0], ["M9", 321.0, 51.0], ["M9", 321.0, 139.0], ["M9", 321.0, 145.0], ["M9", 321.0, 151.0],
  ["M9", 321.0, 239.0], ["M9", 321.0, 245.0], ["M9", 321.0, 251.0], ["M9", 321.0, 339.0], ["M9", 321.0, 345.0], ["M9", 321.0, 351.0],
  ["M9", 371.0, 89.0], ["M9", 371.0, 95.0], ["M9", 371.0, 101.0], ["M9", 371.0, 189.0], ["M9", 371.0, 195.0], ["M9", 371.0, 201.0],
  ["M9", 371.0, 289.0], ["M9", 371.0, 295.0], ["M9", 371.0, 301.0], ["M9", 371.0, 389.0], ["M9", 371.0, 395.0], ["M9", 371.0, 401.0],
  ["M9", 421.0, 39.0], ["M9", 421.0, 45.0], ["M9", 421.0, 51.0], ["M9", 421.0, 139.0], ["M9", 421.0, 145.0], ["M9", 421.0, 151.0],
  ["M9", 421.0, 239.0], ["M9", 421.0, 245.0], ["M9", 421.0, 251.0], ["M9", 421.0, 339.0], ["M9", 421.0, 345.0], ["M9", 421.0, 351.0],
  ["M9", 471.0, 89.0], ["M9", 471.0, 95.0], ["M9", 471.0, 101.0], ["M9", 471.0, 189.0], ["M9", 471.0, 195.0], ["M9", 471.0, 201.0],
  ["M9", 471.0, 289.0], ["M9", 471.0, 295.0], ["M9", 471.0, 301.0], ["M9", 471.0, 389.0], ["M9", 471.0, 395.0], ["M9", 471.0, 401.0],
  ["M9", 521.0, 39.0], ["M9", 521.0, 45.0], ["M9", 521.0, 51.0], ["M9", 521.0, 139.0], ["M9", 521.0, 145.0], ["M9", 521.0, 151.0],
  ["M9", 521.0, 239.0], ["M9", 521.0, 245.0], ["M9", 521.0, 251.0], ["M9", 521.0, 339.0], ["M9", 521.0, 345.0], ["M9", 521.0, 351.0],
  ["M9", 571.0, 89.0], ["M9", 571.0, 95.0], ["M9", 571.0, 101.0], ["M9", 571.0, 189.0], ["M9", 571.0, 195.0], ["M9", 571.0, 201.0],
  ["M9", 571.0, 289.0], ["M9", 571.0, 295.0], ["M9", 571.0, 301.0], ["M9", 571.0, 389.0], ["M9", 571.0, 395.0], ["M9", 571.0, 401.0],
  ["M9", 621.0, 39.0], ["M9", 621.0, 45.0], ["M9", 621.0, 51.0], ["M9", 621.0, 139.0], ["M9", 621.0, 145.0], ["M9", 621.0, 151.0],
  ["M9", 621.0, 239.0], ["M9", 621.0, 245.0], ["M9", 621.0, 251.0], ["M9", 621.0, 339.0], ["M9", 621.0, 345.0], ["M9", 621.0, 351.0],
  ["M9", 671.0, 89.0], ["M9", 671.0, 95.0], ["M9", 671.0, 101.0], ["M9", 671.0, 189.0], ["M9", 671.0, 195.0], ["M9", 671.0, 201.0],
  ["M9", 671.0, 289.0], ["M9", 671.0, 295.0], ["M9", 671.0, 301.0], ["M9", 671.0, 389.0], ["M9", 671.0, 395.0], ["M9", 671.0, 401.0],
]
sources.VSS = [
  ["M9", 29.0, 89.0], ["M9", 29.0, 95.0], ["M9", 29.0, 101.0], ["M9", 29.0, 189.0], ["M9", 29.0, 195.0], ["M9", 29.0, 201.0],
  ["M9", 29.0, 289.0], ["M9", 29.0, 295.0], ["M9", 29.0, 301.0], ["M9", 29.0, 389.0], ["M9", 29.0, 395.0], ["M9", 29.0, 401.0],
  ["M9", 79.0, 39.0], ["M9", 79.0, 45.0], ["M9", 79.0, 51.0], ["M9", 79.0, 139.0], ["M9", 79.0, 145.0], ["M9", 79.0, 151.0],
  ["M9", 79.0, 239.0], ["M9", 79.0, 245.0], ["M9", 79.0, 251.0], ["M9", 79.0, 339.0], ["M9", 79.0, 345.0], ["M9", 79.0, 351.0],
  ["M9", 129.0, 89.0], ["M9", 129.0, 95.0], ["M9", 129.0, 101.0], ["M9", 129.0, 189.0], ["M9", 129.0, 195.0], ["M9", 129.0, 201.0],
  ["M9", 129.0, 289.0], ["M9", 129.0, 295.0], ["M9", 129.0, 301.0], ["M9", 129.0, 389.0], ["M9", 129.0, 395.0], ["M9", 129.0, 401.0],
  ["M9", 179.0, 39.0], ["M9", 179.0, 45.0], ["M9", 179.0, 51.0], ["M9", 179.0, 139.0], ["M9", 179.0, 145.0], ["M9", 179.0, 151.0],
  ["M9", 179.0, 239.0], ["M9", 179.0, 245.0], ["M9", 179.0, 251.0], ["M9", 179.0, 339.0], ["M9", 179.0, 345.0], ["M9", 179.0, 351.0],
  ["M9", 229.0, 89.0], ["M9", 229.0, 95.0], ["M9", 229.0, 101.0], ["M9", 229.0, 189.0], ["M9", 229.0, 195.0], ["M9", 229.0, 201.0],
  ["M9", 229.0, 289.0], ["M9", 229.0, 295.0], ["M9", 229.0, 301.0], ["M9", 229.0, 389.0], ["M9", 229.0, 395.0], ["M9", 229.0, 401.0],
  ["M9", 279.0, 39.0], ["M9", 279.0, 45.0], ["M9", 279.0, 51.0], ["M9", 279.0, 139.0], ["M9", 279.0, 145.0], ["M9", 279.0, 151.0],
  ["M9", 279.0, 239.0], ["M9", 279.0, 245.0], ["M9", 279.0, 251.0], ["M9", 279.0, 339.0], ["M9", 279.0, 345.0], ["M9", 279.0, 351.0],
  ["M9", 329.0, 89.0], ["M9", 329.0, 95.0], ["M9", 329.0, 101.0], ["M9", 329.0, 189.0], ["M9", 329.0, 195.0], ["M9", 329.0, 201.0],
  ["M9", 329.0, 289.0], ["M9", 329.0, 295.0], ["M9", 329.0, 301.0], ["M9", 329.0, 389.0], ["M9", 329.0, 395.0], ["M9", 329.0, 401.0],
  ["M9", 379.0, 39.0], ["M9", 379.0, 45.0], ["M9", 379.0, 51.0], ["M9", 379.0, 139.0], ["M9", 379.0, 145.0], ["M9", 379.0, 151.0],
  ["M9", 379.0, 239.0], ["M9", 379.0, 245.0], ["M9", 379.0, 251.0], ["M9", 379.0, 339.0], ["M9", 379.0, 345.0], ["M9", 379.0, 351.0],
  ["M9", 429.0, 89.0], ["M9", 429.0, 95.0], ["M9", 429.0, 101.0], ["M9", 429.0, 189.0], ["M9", 429.0, 195.0], ["M9", 429.0, 201.0],
  ["M9", 429.0, 289.0], ["M9", 429.0, 295.0], ["M9", 429.0, 301.0], ["M9", 429.0, 389.0], ["M9", 429.0, 395.0], ["M9", 429.0, 401.0],
  ["M9", 479.0, 39.0], ["M9", 479.0, 45.0], ["M9", 479.0, 51.0], ["M9", 479.0, 139.0], ["M9", 479.0, 145.0], ["M9", 479.0, 151.0],
  ["M9", 479.0, 239.0], ["M9", 479.0, 245.0], ["M9", 479.0, 251.0], ["M9", 479.0, 339.0], ["M9", 479.0, 345.0], ["M9", 479.0, 351.0],
  ["M9", 529.0, 89.0], ["M9", 529.0, 95.0], ["M9", 529.0, 101.0], ["M9", 529.0, 189.0], ["M9", 529.0, 195.0], ["M9", 529.0, 201.0],
  ["M9", 529.0, 289.0], ["M9", 529.0, 295.0], ["M9", 529.0, 301.0], ["M9", 529.0, 389.0], ["M9", 529.0, 395.0], ["M9", 529.0, 401.0],
  ["M9", 579.0, 39.0], ["M9", 579.0, 45.0], ["M9", 579.0, 51.0], ["M9", 579.0, 139.0], ["M9", 579.0, 145.0], ["M9", 579.0, 151.0],
  ["M9", 579.0, 239.0], ["M9", 579.0, 245.0], ["M9", 579.0, 251.0], ["M9", 579.0, 339.0], ["M9", 579.0, 345.0], ["M9", 579.0, 351.0],
  ["M9", 629.0, 89.0], ["M9", 629.0, 95.0], ["M9", 629.0, 101.0], ["M9", 629.0, 189.0], ["M9", 629.0, 195.0], ["M9", 629.0, 201.0],
  ["M9", 629.0, 289.0], ["M9", 629.0, 295.0], ["M9", 629.0, 301.0], ["M9", 629.0, 389.0], ["M9", 629.0, 395.0], ["M9", 629.0, 401.0],
  ["M9", 679.0, 39.0], ["M9", 679.0, 45.0], ["M9", 679.0, 51.0], ["M9", 679.0, 139.0], ["M9", 679.0, 145.0], ["M9", 679.0, 151.0],
  ["M9", 679.0, 239.0], ["M9", 679.0, 245.0], ["M9", 679.0, 251.0], ["M9", 679.0, 339.0], ["M9", 679.0, 345.0], ["M9", 679.0, 351.0],
]
