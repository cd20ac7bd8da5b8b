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
lib = { slow = "build/pbuf_slice/abstract/pbuf_slice_slow.lib", typical = "build/pbuf_slice/abstract/pbuf_slice_typical.lib", fast = "build/pbuf_slice/abstract/pbuf_slice_fast.lib" }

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

# The stitching rewires each slice's scan inputs from the top's scan_in ports to the end of a
# top segment. With scan_en low the slices read none of them, so they are compared held.
[[inserted]]
hold = { "u_slice*/scan_in" = 0 }
stage = "layout"
reason = "each slice's scan inputs are driven by the last flop of a top segment once the chains are stitched"

# Scan lockup latches: one at each crossing from a top segment into a slice segment, placed
# by the top's scan stitching after global placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches at the partition crossings of the scan chains"

# Clock domain crossings
# APB bridge toggles and the words they hold
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.request_toggle", "u_regs.u_bridge.bridge_active"]
reason = "the bridge's request toggle and its active flag into clk, through two flops each"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_ready", "u_regs.u_bridge.acknowledge_toggle"]
reason = "the core's ready flag and the acknowledge toggle back into pclk, through two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.hold_address", "u_regs.u_bridge.hold_wdata", "u_regs.u_bridge.hold_write"]
reason = "held from the request toggle until its acknowledge returns; the core loads its decode only on reg_request, which follows the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.response_rdata", "u_regs.u_bridge.response_error"]
reason = "change only with the acknowledge toggle; the APB side loads prdata and pslverr once the synchronized toggle matches its request"

# MBIST start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "a start pulse of one tck period (40 ns) through two clk flops and an edge detect"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_mbist.fail", "u_mbist.reinitialized"]
reason = "each status bit through two tck flops; done and fail settle four clk cycles before busy falls, so a read that sees busy low has the final result"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode passes the pin straight to the reset pipeline so that the tester controls it; the tester holds it during capture"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the 1149.1 TAP reset clears the TAP flops directly; with tms high, as the standard's pull-up holds it, no TAP flop's next value differs from its cleared one, so the release needs no synchronizer"

# Supply: bumps on a 50 um grid, VDD and VSS alternating, each fed at three points on its
# own M9 strap under the 16 um pad (the grid's VDD strap 3.2 um east of the bump centre, VSS 4.8 um west)
[power]
sources.VDD = [
  ["M9", 44.2, 39.0], ["M9", 44.2, 45.0], ["M9", 44.2, 51.0], ["M9", 44.2, 139.0], ["M9", 44.2, 145.0], ["M9", 44.2, 151.0],
  ["M9", 44.2, 239.0], ["M9", 44.2, 245.0], ["M9", 44.2, 251.0], ["M9", 44.2, 339.0], ["M9", 44.2, 345.0], ["M9", 44.2, 351.0],
  ["M9", 94.2, 89.0], ["M9", 94.2, 95.0], ["M9", 94.2, 101.0], ["M9", 94.2, 189.0], ["M9", 94.2, 195.0], ["M9", 94.2, 201.0],
  ["M9", 94.2, 289.0], ["M9", 94.2, 295.0], ["M9", 94.2, 301.0], ["M9", 94.2, 389.0], ["M9", 94.2, 395.0], ["M9", 94.2, 401.0],
  ["M9", 144.2, 39.0], ["M9", 144.2, 45.0], ["M9", 144.2, 51.0], ["M9", 144.2, 139.0], ["M9", 144.2, 145.0], ["M9", 144.2, 151.0],
  ["M9", 144.2, 239.0], ["M9", 144.2, 245.0], ["M9", 144.2, 251.0], ["M9", 144.2, 339.0], ["M9", 144.2, 345.0], ["M9", 144.2, 351.0],
  ["M9", 194.2, 89.0], ["M9", 194.2, 95.0], ["M9", 194.2, 101.0], ["M9", 194.2, 189.0], ["M9", 194.2, 195.0], ["M9", 194.2, 201.0],
  ["M9", 194.2, 289.0], ["M9", 194.2, 295.0], ["M9", 194.2, 301.0], ["M9", 194.2, 389.0], ["M9", 194.2, 395.0], ["M9", 194.2, 401.0],
  ["M9", 244.2, 39.0], ["M9", 244.2, 45.0], ["M9", 244.2, 51.0], ["M9", 244.2, 139.0], ["M9", 244.2, 145.0], ["M9", 244.2, 151.0],
  ["M9", 244.2, 239.0], ["M9", 244.2, 245.0], ["M9", 244.2, 251.0], ["M9", 244.2, 339.0], ["M9", 244.2, 345.0], ["M9", 244.2, 351.0],
  ["M9", 294.2, 89.0], ["M9", 294.2, 95.0], ["M9", 294.2, 101.0], ["M9", 294.2, 189.0], ["M9", 294.2, 195.0], ["M9", 294.2, 201.0],
  ["M9", 294.2, 289.0], ["M9", 294.2, 295.0], ["M9", 294.2, 301.0], ["M9", 294.2, 389.0], ["M9", 294.2, 395.0], ["M9", 294.2, 401.0],
  ["M9", 344.2, 39.0], ["M9", 344.2, 45.0], ["M9", 344.2, 51.0], ["M9", 344.2, 139.0], ["M9", 344.2, 145.0], ["M9", 344.2, 151.0],
  ["M9", 344.2, 239.0], ["M9", 344.2, 245.0], ["M9", 344.2, 251.0], ["M9", 344.2, 339.0], ["M9", 344.2, 345.0], ["M9", 344.2, 351.0],
  ["M9", 394.2, 89.0], ["M9", 394.2, 95.0], ["M9", 394.2, 101.0], ["M9", 394.2, 189.0], ["M9", 394.2, 195.0], ["M9", 394.2, 201.0],
  ["M9", 394.2, 289.0], ["M9", 394.2, 295.0], ["M9", 394.2, 301.0], ["M9", 394.2, 389.0], ["M9", 394.2, 395.0], ["M9", 394.2, 401.0],
  ["M9", 444.2, 39.0], ["M9", 444.2, 45.0], ["M9", 444.2, 51.0], ["M9", 444.2, 139.0], ["M9", 444.2, 145.0], ["M9", 444.2, 151.0],
  ["M9", 444.2, 239.0], ["M9", 444.2, 245.0], ["M9", 444.2, 251.0], ["M9", 444.2, 339.0], ["M9", 444.2, 345.0], ["M9", 444.2, 351.0],
  ["M9", 494.2, 89.0], ["M9", 494.2, 95.0], ["M9", 494.2, 101.0], ["M9", 494.2, 189.0], ["M9", 494.2, 195.0], ["M9", 494.2, 201.0],
  ["M9", 494.2, 289.0], ["M9", 494.2, 295.0], ["M9", 494.2, 301.0], ["M9", 494.2, 389.0], ["M9", 494.2, 395.0], ["M9", 494.2, 401.0],
  ["M9", 544.2, 39.0], ["M9", 544.2, 45.0], ["M9", 544.2, 51.0], ["M9", 544.2, 139.0], ["M9", 544.2, 145.0], ["M9", 544.2, 151.0],
  ["M9", 544.2, 239.0], ["M9", 544.2, 245.0], ["M9", 544.2, 251.0], ["M9", 544.2, 339.0], ["M9", 544.2, 345.0], ["M9", 544.2, 351.0],
  ["M9", 594.2, 89.0], ["M9", 594.2, 95.0], ["M9", 594.2, 101.0], ["M9", 594.2, 189.0], ["M9", 594.2, 195.0], ["M9", 594.2, 201.0],
  ["M9", 594.2, 289.0], ["M9", 594.2, 295.0], ["M9", 594.2, 301.0], ["M9", 594.2, 389.0], ["M9", 594.2, 395.0], ["M9", 594.2, 401.0],
  ["M9", 644.2, 39.0], ["M9", 644.2, 45.0], ["M9", 644.2, 51.0], ["M9", 644.2, 139.0], ["M9", 644.2, 145.0], ["M9", 644.2, 151.0],
  ["M9", 644.2, 239.0], ["M9", 644.2, 245.0], ["M9", 644.2, 251.0], ["M9", 644.2, 339.0], ["M9", 644.2, 345.0], ["M9", 644.2, 351.0],
  ["M9", 694.2, 89.0], ["M9", 694.2, 95.0], ["M9", 694.2, 101.0], ["M9", 694.2, 189.0], ["M9", 694.2, 195.0], ["M9", 694.2, 201.0],
  ["M9", 694.2, 289.0], ["M9", 694.2, 295.0], ["M9", 694.2, 301.0], ["M9", 694.2, 389.0], ["M9", 694.2, 395.0], ["M9", 694.2, 401.0],
]
sources.VSS = [
  ["M9", 36.2, 89.0], ["M9", 36.2, 95.0], ["M9", 36.2, 101.0], ["M9", 36.2, 189.0], ["M9", 36.2, 195.0], ["M9", 36.2, 201.0],
  ["M9", 36.2, 289.0], ["M9", 36.2, 295.0], ["M9", 36.2, 301.0], ["M9", 36.2, 389.0], ["M9", 36.2, 395.0], ["M9", 36.2, 401.0],
  ["M9", 86.2, 39.0], ["M9", 86.2, 45.0], ["M9", 86.2, 51.0], ["M9", 86.2, 139.0], ["M9", 86.2, 145.0], ["M9", 86.2, 151.0],
  ["M9", 86.2, 239.0], ["M9", 86.2, 245.0], ["M9", 86.2, 251.0], ["M9", 86.2, 339.0], ["M9", 86.2, 345.0], ["M9", 86.2, 351.0],
  ["M9", 136.2, 89.0], ["M9", 136.2, 95.0], ["M9", 136.2, 101.0], ["M9", 136.2, 189.0], ["M9", 136.2, 195.0], ["M9", 136.2, 201.0],
  ["M9", 136.2, 289.0], ["M9", 136.2, 295.0], ["M9", 136.2, 301.0], ["M9", 136.2, 389.0], ["M9", 136.2, 395.0], ["M9", 136.2, 401.0],
  ["M9", 186.2, 39.0], ["M9", 186.2, 45.0], ["M9", 186.2, 51.0], ["M9", 186.2, 139.0], ["M9", 186.2, 145.0], ["M9", 186.2, 151.0],
  ["M9", 186.2, 239.0], ["M9", 186.2, 245.0], ["M9", 186.2, 251.0], ["M9", 186.2, 339.0], ["M9", 186.2, 345.0], ["M9", 186.2, 351.0],
  ["M9", 236.2, 89.0], ["M9", 236.2, 95.0], ["M9", 236.2, 101.0], ["M9", 236.2, 189.0], ["M9", 236.2, 195.0], ["M9", 236.2, 201.0],
  ["M9", 236.2, 289.0], ["M9", 236.2, 295.0], ["M9", 236.2, 301.0], ["M9", 236.2, 389.0], ["M9", 236.2, 395.0], ["M9", 236.2, 401.0],
  ["M9", 286.2, 39.0], ["M9", 286.2, 45.0], ["M9", 286.2, 51.0], ["M9", 286.2, 139.0], ["M9", 286.2, 145.0], ["M9", 286.2, 151.0],
  ["M9", 286.2, 239.0], ["M9", 286.2, 245.0], ["M9", 286.2, 251.0], ["M9", 286.2, 339.0], ["M9", 286.2, 345.0], ["M9", 286.2, 351.0],
  ["M9", 336.2, 89.0], ["M9", 336.2, 95.0], ["M9", 336.2, 101.0], ["M9", 336.2, 189.0], ["M9", 336.2, 195.0], ["M9", 336.2, 201.0],
  ["M9", 336.2, 289.0], ["M9", 336.2, 295.0], ["M9", 336.2, 301.0], ["M9", 336.2, 389.0], ["M9", 336.2, 395.0], ["M9", 336.2, 401.0],
  ["M9", 386.2, 39.0], ["M9", 386.2, 45.0], ["M9", 386.2, 51.0], ["M9", 386.2, 139.0], ["M9", 386.2, 145.0], ["M9", 386.2, 151.0],
  ["M9", 386.2, 239.0], ["M9", 386.2, 245.0], ["M9", 386.2, 251.0], ["M9", 386.2, 339.0], ["M9", 386.2, 345.0], ["M9", 386.2, 351.0],
  ["M9", 436.2, 89.0], ["M9", 436.2, 95.0], ["M9", 436.2, 101.0], ["M9", 436.2, 189.0], ["M9", 436.2, 195.0], ["M9", 436.2, 201.0],
  ["M9", 436.2, 289.0], ["M9", 436.2, 295.0], ["M9", 436.2, 301.0], ["M9", 436.2, 389.0], ["M9", 436.2, 395.0], ["M9", 436.2, 401.0],
  ["M9", 486.2, 39.0], ["M9", 486.2, 45.0], ["M9", 486.2, 51.0], ["M9", 486.2, 139.0], ["M9", 486.2, 145.0], ["M9", 486.2, 151.0],
  ["M9", 486.2, 239.0], ["M9", 486.2, 245.0], ["M9", 486.2, 251.0], ["M9", 486.2, 339.0], ["M9", 486.2, 345.0], ["M9", 486.2, 351.0],
  ["M9", 536.2, 89.0], ["M9", 536.2, 95.0], ["M9", 536.2, 101.0], ["M9", 536.2, 189.0], ["M9", 536.2, 195.0], ["M9", 536.2, 201.0],
  ["M9", 536.2, 289.0], ["M9", 536.2, 295.0], ["M9", 536.2, 301.0], ["M9", 536.2, 389.0], ["M9", 536.2, 395.0], ["M9", 536.2, 401.0],
  ["M9", 586.2, 39.0], ["M9", 586.2, 45.0], ["M9", 586.2, 51.0], ["M9", 586.2, 139.0], ["M9", 586.2, 145.0], ["M9", 586.2, 151.0],
  ["M9", 586.2, 239.0], ["M9", 586.2, 245.0], ["M9", 586.2, 251.0], ["M9", 586.2, 339.0], ["M9", 586.2, 345.0], ["M9", 586.2, 351.0],
  ["M9", 636.2, 89.0], ["M9", 636.2, 95.0], ["M9", 636.2, 101.0], ["M9", 636.2, 189.0], ["M9", 636.2, 195.0], ["M9", 636.2, 201.0],
  ["M9", 636.2, 289.0], ["M9", 636.2, 295.0], ["M9", 636.2, 301.0], ["M9", 636.2, 389.0], ["M9", 636.2, 395.0], ["M9", 636.2, 401.0],
  ["M9", 686.2, 39.0], ["M9", 686.2, 45.0], ["M9", 686.2, 51.0], ["M9", 686.2, 139.0], ["M9", 686.2, 145.0], ["M9", 686.2, 151.0],
  ["M9", 686.2, 239.0], ["M9", 686.2, 245.0], ["M9", 686.2, 251.0], ["M9", 686.2, 339.0], ["M9", 686.2, 345.0], ["M9", 686.2, 351.0],
]
