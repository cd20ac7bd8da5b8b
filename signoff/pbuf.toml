# pbuf top sign-off configuration
include = "signoff/pbuf.limits.toml"
design = "design.json"

# Tool time-outs: twice the default. The clock group's port audit searches from each of the
# top's 5,485 ports, once before and once after the exceptions, one mode a session. An early
# run on the routed DEF needs about 70 minutes for shift; a whole run's audits need hours a
# mode and stop at this limit, side by side while DRC runs.
patience = 6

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
from = ["u_tap.status_request"]
reason = "the TAP's status request toggle into clk, through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.tap_answer"]
reason = "the status answer toggle back into tck, through two flops cleared by trst_n"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.tap_status"]
reason = "the whole status word, copied in the clk cycle that answers a request and held until the next request; the TAP loads it only once the synchronized answer matches its request, so the changes at a start (busy set, done, fail and bit 17 cleared), at the end (done and fail together) and at the exit (busy low, bit 17 set) are each taken entirely or not at all"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
gated_by = ["u_reset.stage2"]
reason = "asserted asynchronously into the core reset synchronizer and released through it; the core, the slices and the stream port gates take its output through two more clk flops, and the release marker and the APB ready flag clear with it directly, each at the end of a two-flop chain whose first flop feeds it alone; the ready flag's second flop also waits for stage2 of the pipeline, so that it rises with core_rst_n"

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
reason = "the 1149.1 TAP reset clears the TAP flops directly; with tms high, as the standard's pull-up holds it, no TAP flop's next value differs from its cleared one except the first stage of the status answer's synchronizer, which its second stage resolves, so the release needs no synchronizer"

# Supply: bumps on a 50 um grid, VDD and VSS alternating. Each 16 um pad covers two M9 straps
# of its own net, and the bump feeds both at three points (the straps 1.563 um west and
# 4.687 um east of a VDD bump's centre, 1.562 um east and 4.688 um west of a VSS bump's)
[power]
sources.VDD = [
  ["M9", 39.437, 39.0], ["M9", 39.437, 45.0], ["M9", 39.437, 51.0], ["M9", 45.687, 39.0], ["M9", 45.687, 45.0], ["M9", 45.687, 51.0],
  ["M9", 39.437, 139.0], ["M9", 39.437, 145.0], ["M9", 39.437, 151.0], ["M9", 45.687, 139.0], ["M9", 45.687, 145.0], ["M9", 45.687, 151.0],
  ["M9", 39.437, 239.0], ["M9", 39.437, 245.0], ["M9", 39.437, 251.0], ["M9", 45.687, 239.0], ["M9", 45.687, 245.0], ["M9", 45.687, 251.0],
  ["M9", 39.437, 339.0], ["M9", 39.437, 345.0], ["M9", 39.437, 351.0], ["M9", 45.687, 339.0], ["M9", 45.687, 345.0], ["M9", 45.687, 351.0],
  ["M9", 89.437, 89.0], ["M9", 89.437, 95.0], ["M9", 89.437, 101.0], ["M9", 95.687, 89.0], ["M9", 95.687, 95.0], ["M9", 95.687, 101.0],
  ["M9", 89.437, 189.0], ["M9", 89.437, 195.0], ["M9", 89.437, 201.0], ["M9", 95.687, 189.0], ["M9", 95.687, 195.0], ["M9", 95.687, 201.0],
  ["M9", 89.437, 289.0], ["M9", 89.437, 295.0], ["M9", 89.437, 301.0], ["M9", 95.687, 289.0], ["M9", 95.687, 295.0], ["M9", 95.687, 301.0],
  ["M9", 89.437, 389.0], ["M9", 89.437, 395.0], ["M9", 89.437, 401.0], ["M9", 95.687, 389.0], ["M9", 95.687, 395.0], ["M9", 95.687, 401.0],
  ["M9", 139.437, 39.0], ["M9", 139.437, 45.0], ["M9", 139.437, 51.0], ["M9", 145.687, 39.0], ["M9", 145.687, 45.0], ["M9", 145.687, 51.0],
  ["M9", 139.437, 139.0], ["M9", 139.437, 145.0], ["M9", 139.437, 151.0], ["M9", 145.687, 139.0], ["M9", 145.687, 145.0], ["M9", 145.687, 151.0],
  ["M9", 139.437, 239.0], ["M9", 139.437, 245.0], ["M9", 139.437, 251.0], ["M9", 145.687, 239.0], ["M9", 145.687, 245.0], ["M9", 145.687, 251.0],
  ["M9", 139.437, 339.0], ["M9", 139.437, 345.0], ["M9", 139.437, 351.0], ["M9", 145.687, 339.0], ["M9", 145.687, 345.0], ["M9", 145.687, 351.0],
  ["M9", 189.437, 89.0], ["M9", 189.437, 95.0], ["M9", 189.437, 101.0], ["M9", 195.687, 89.0], ["M9", 195.687, 95.0], ["M9", 195.687, 101.0],
  ["M9", 189.437, 189.0], ["M9", 189.437, 195.0], ["M9", 189.437, 201.0], ["M9", 195.687, 189.0], ["M9", 195.687, 195.0], ["M9", 195.687, 201.0],
  ["M9", 189.437, 289.0], ["M9", 189.437, 295.0], ["M9", 189.437, 301.0], ["M9", 195.687, 289.0], ["M9", 195.687, 295.0], ["M9", 195.687, 301.0],
  ["M9", 189.437, 389.0], ["M9", 189.437, 395.0], ["M9", 189.437, 401.0], ["M9", 195.687, 389.0], ["M9", 195.687, 395.0], ["M9", 195.687, 401.0],
  ["M9", 239.437, 39.0], ["M9", 239.437, 45.0], ["M9", 239.437, 51.0], ["M9", 245.687, 39.0], ["M9", 245.687, 45.0], ["M9", 245.687, 51.0],
  ["M9", 239.437, 139.0], ["M9", 239.437, 145.0], ["M9", 239.437, 151.0], ["M9", 245.687, 139.0], ["M9", 245.687, 145.0], ["M9", 245.687, 151.0],
  ["M9", 239.437, 239.0], ["M9", 239.437, 245.0], ["M9", 239.437, 251.0], ["M9", 245.687, 239.0], ["M9", 245.687, 245.0], ["M9", 245.687, 251.0],
  ["M9", 239.437, 339.0], ["M9", 239.437, 345.0], ["M9", 239.437, 351.0], ["M9", 245.687, 339.0], ["M9", 245.687, 345.0], ["M9", 245.687, 351.0],
  ["M9", 289.437, 89.0], ["M9", 289.437, 95.0], ["M9", 289.437, 101.0], ["M9", 295.687, 89.0], ["M9", 295.687, 95.0], ["M9", 295.687, 101.0],
  ["M9", 289.437, 189.0], ["M9", 289.437, 195.0], ["M9", 289.437, 201.0], ["M9", 295.687, 189.0], ["M9", 295.687, 195.0], ["M9", 295.687, 201.0],
  ["M9", 289.437, 289.0], ["M9", 289.437, 295.0], ["M9", 289.437, 301.0], ["M9", 295.687, 289.0], ["M9", 295.687, 295.0], ["M9", 295.687, 301.0],
  ["M9", 289.437, 389.0], ["M9", 289.437, 395.0], ["M9", 289.437, 401.0], ["M9", 295.687, 389.0], ["M9", 295.687, 395.0], ["M9", 295.687, 401.0],
  ["M9", 339.437, 39.0], ["M9", 339.437, 45.0], ["M9", 339.437, 51.0], ["M9", 345.687, 39.0], ["M9", 345.687, 45.0], ["M9", 345.687, 51.0],
  ["M9", 339.437, 139.0], ["M9", 339.437, 145.0], ["M9", 339.437, 151.0], ["M9", 345.687, 139.0], ["M9", 345.687, 145.0], ["M9", 345.687, 151.0],
  ["M9", 339.437, 239.0], ["M9", 339.437, 245.0], ["M9", 339.437, 251.0], ["M9", 345.687, 239.0], ["M9", 345.687, 245.0], ["M9", 345.687, 251.0],
  ["M9", 339.437, 339.0], ["M9", 339.437, 345.0], ["M9", 339.437, 351.0], ["M9", 345.687, 339.0], ["M9", 345.687, 345.0], ["M9", 345.687, 351.0],
  ["M9", 389.437, 89.0], ["M9", 389.437, 95.0], ["M9", 389.437, 101.0], ["M9", 395.687, 89.0], ["M9", 395.687, 95.0], ["M9", 395.687, 101.0],
  ["M9", 389.437, 189.0], ["M9", 389.437, 195.0], ["M9", 389.437, 201.0], ["M9", 395.687, 189.0], ["M9", 395.687, 195.0], ["M9", 395.687, 201.0],
  ["M9", 389.437, 289.0], ["M9", 389.437, 295.0], ["M9", 389.437, 301.0], ["M9", 395.687, 289.0], ["M9", 395.687, 295.0], ["M9", 395.687, 301.0],
  ["M9", 389.437, 389.0], ["M9", 389.437, 395.0], ["M9", 389.437, 401.0], ["M9", 395.687, 389.0], ["M9", 395.687, 395.0], ["M9", 395.687, 401.0],
  ["M9", 439.437, 39.0], ["M9", 439.437, 45.0], ["M9", 439.437, 51.0], ["M9", 445.687, 39.0], ["M9", 445.687, 45.0], ["M9", 445.687, 51.0],
  ["M9", 439.437, 139.0], ["M9", 439.437, 145.0], ["M9", 439.437, 151.0], ["M9", 445.687, 139.0], ["M9", 445.687, 145.0], ["M9", 445.687, 151.0],
  ["M9", 439.437, 239.0], ["M9", 439.437, 245.0], ["M9", 439.437, 251.0], ["M9", 445.687, 239.0], ["M9", 445.687, 245.0], ["M9", 445.687, 251.0],
  ["M9", 439.437, 339.0], ["M9", 439.437, 345.0], ["M9", 439.437, 351.0], ["M9", 445.687, 339.0], ["M9", 445.687, 345.0], ["M9", 445.687, 351.0],
  ["M9", 489.437, 89.0], ["M9", 489.437, 95.0], ["M9", 489.437, 101.0], ["M9", 495.687, 89.0], ["M9", 495.687, 95.0], ["M9", 495.687, 101.0],
  ["M9", 489.437, 189.0], ["M9", 489.437, 195.0], ["M9", 489.437, 201.0], ["M9", 495.687, 189.0], ["M9", 495.687, 195.0], ["M9", 495.687, 201.0],
  ["M9", 489.437, 289.0], ["M9", 489.437, 295.0], ["M9", 489.437, 301.0], ["M9", 495.687, 289.0], ["M9", 495.687, 295.0], ["M9", 495.687, 301.0],
  ["M9", 489.437, 389.0], ["M9", 489.437, 395.0], ["M9", 489.437, 401.0], ["M9", 495.687, 389.0], ["M9", 495.687, 395.0], ["M9", 495.687, 401.0],
  ["M9", 539.437, 39.0], ["M9", 539.437, 45.0], ["M9", 539.437, 51.0], ["M9", 545.687, 39.0], ["M9", 545.687, 45.0], ["M9", 545.687, 51.0],
  ["M9", 539.437, 139.0], ["M9", 539.437, 145.0], ["M9", 539.437, 151.0], ["M9", 545.687, 139.0], ["M9", 545.687, 145.0], ["M9", 545.687, 151.0],
  ["M9", 539.437, 239.0], ["M9", 539.437, 245.0], ["M9", 539.437, 251.0], ["M9", 545.687, 239.0], ["M9", 545.687, 245.0], ["M9", 545.687, 251.0],
  ["M9", 539.437, 339.0], ["M9", 539.437, 345.0], ["M9", 539.437, 351.0], ["M9", 545.687, 339.0], ["M9", 545.687, 345.0], ["M9", 545.687, 351.0],
  ["M9", 589.437, 89.0], ["M9", 589.437, 95.0], ["M9", 589.437, 101.0], ["M9", 595.687, 89.0], ["M9", 595.687, 95.0], ["M9", 595.687, 101.0],
  ["M9", 589.437, 189.0], ["M9", 589.437, 195.0], ["M9", 589.437, 201.0], ["M9", 595.687, 189.0], ["M9", 595.687, 195.0], ["M9", 595.687, 201.0],
  ["M9", 589.437, 289.0], ["M9", 589.437, 295.0], ["M9", 589.437, 301.0], ["M9", 595.687, 289.0], ["M9", 595.687, 295.0], ["M9", 595.687, 301.0],
  ["M9", 589.437, 389.0], ["M9", 589.437, 395.0], ["M9", 589.437, 401.0], ["M9", 595.687, 389.0], ["M9", 595.687, 395.0], ["M9", 595.687, 401.0],
  ["M9", 639.437, 39.0], ["M9", 639.437, 45.0], ["M9", 639.437, 51.0], ["M9", 645.687, 39.0], ["M9", 645.687, 45.0], ["M9", 645.687, 51.0],
  ["M9", 639.437, 139.0], ["M9", 639.437, 145.0], ["M9", 639.437, 151.0], ["M9", 645.687, 139.0], ["M9", 645.687, 145.0], ["M9", 645.687, 151.0],
  ["M9", 639.437, 239.0], ["M9", 639.437, 245.0], ["M9", 639.437, 251.0], ["M9", 645.687, 239.0], ["M9", 645.687, 245.0], ["M9", 645.687, 251.0],
  ["M9", 639.437, 339.0], ["M9", 639.437, 345.0], ["M9", 639.437, 351.0], ["M9", 645.687, 339.0], ["M9", 645.687, 345.0], ["M9", 645.687, 351.0],
  ["M9", 689.437, 89.0], ["M9", 689.437, 95.0], ["M9", 689.437, 101.0], ["M9", 695.687, 89.0], ["M9", 695.687, 95.0], ["M9", 695.687, 101.0],
  ["M9", 689.437, 189.0], ["M9", 689.437, 195.0], ["M9", 689.437, 201.0], ["M9", 695.687, 189.0], ["M9", 695.687, 195.0], ["M9", 695.687, 201.0],
  ["M9", 689.437, 289.0], ["M9", 689.437, 295.0], ["M9", 689.437, 301.0], ["M9", 695.687, 289.0], ["M9", 695.687, 295.0], ["M9", 695.687, 301.0],
  ["M9", 689.437, 389.0], ["M9", 689.437, 395.0], ["M9", 689.437, 401.0], ["M9", 695.687, 389.0], ["M9", 695.687, 395.0], ["M9", 695.687, 401.0],
]
sources.VSS = [
  ["M9", 36.312, 89.0], ["M9", 36.312, 95.0], ["M9", 36.312, 101.0], ["M9", 42.562, 89.0], ["M9", 42.562, 95.0], ["M9", 42.562, 101.0],
  ["M9", 36.312, 189.0], ["M9", 36.312, 195.0], ["M9", 36.312, 201.0], ["M9", 42.562, 189.0], ["M9", 42.562, 195.0], ["M9", 42.562, 201.0],
  ["M9", 36.312, 289.0], ["M9", 36.312, 295.0], ["M9", 36.312, 301.0], ["M9", 42.562, 289.0], ["M9", 42.562, 295.0], ["M9", 42.562, 301.0],
  ["M9", 36.312, 389.0], ["M9", 36.312, 395.0], ["M9", 36.312, 401.0], ["M9", 42.562, 389.0], ["M9", 42.562, 395.0], ["M9", 42.562, 401.0],
  ["M9", 86.312, 39.0], ["M9", 86.312, 45.0], ["M9", 86.312, 51.0], ["M9", 92.562, 39.0], ["M9", 92.562, 45.0], ["M9", 92.562, 51.0],
  ["M9", 86.312, 139.0], ["M9", 86.312, 145.0], ["M9", 86.312, 151.0], ["M9", 92.562, 139.0], ["M9", 92.562, 145.0], ["M9", 92.562, 151.0],
  ["M9", 86.312, 239.0], ["M9", 86.312, 245.0], ["M9", 86.312, 251.0], ["M9", 92.562, 239.0], ["M9", 92.562, 245.0], ["M9", 92.562, 251.0],
  ["M9", 86.312, 339.0], ["M9", 86.312, 345.0], ["M9", 86.312, 351.0], ["M9", 92.562, 339.0], ["M9", 92.562, 345.0], ["M9", 92.562, 351.0],
  ["M9", 136.312, 89.0], ["M9", 136.312, 95.0], ["M9", 136.312, 101.0], ["M9", 142.562, 89.0], ["M9", 142.562, 95.0], ["M9", 142.562, 101.0],
  ["M9", 136.312, 189.0], ["M9", 136.312, 195.0], ["M9", 136.312, 201.0], ["M9", 142.562, 189.0], ["M9", 142.562, 195.0], ["M9", 142.562, 201.0],
  ["M9", 136.312, 289.0], ["M9", 136.312, 295.0], ["M9", 136.312, 301.0], ["M9", 142.562, 289.0], ["M9", 142.562, 295.0], ["M9", 142.562, 301.0],
  ["M9", 136.312, 389.0], ["M9", 136.312, 395.0], ["M9", 136.312, 401.0], ["M9", 142.562, 389.0], ["M9", 142.562, 395.0], ["M9", 142.562, 401.0],
  ["M9", 186.312, 39.0], ["M9", 186.312, 45.0], ["M9", 186.312, 51.0], ["M9", 192.562, 39.0], ["M9", 192.562, 45.0], ["M9", 192.562, 51.0],
  ["M9", 186.312, 139.0], ["M9", 186.312, 145.0], ["M9", 186.312, 151.0], ["M9", 192.562, 139.0], ["M9", 192.562, 145.0], ["M9", 192.562, 151.0],
  ["M9", 186.312, 239.0], ["M9", 186.312, 245.0], ["M9", 186.312, 251.0], ["M9", 192.562, 239.0], ["M9", 192.562, 245.0], ["M9", 192.562, 251.0],
  ["M9", 186.312, 339.0], ["M9", 186.312, 345.0], ["M9", 186.312, 351.0], ["M9", 192.562, 339.0], ["M9", 192.562, 345.0], ["M9", 192.562, 351.0],
  ["M9", 236.312, 89.0], ["M9", 236.312, 95.0], ["M9", 236.312, 101.0], ["M9", 242.562, 89.0], ["M9", 242.562, 95.0], ["M9", 242.562, 101.0],
  ["M9", 236.312, 189.0], ["M9", 236.312, 195.0], ["M9", 236.312, 201.0], ["M9", 242.562, 189.0], ["M9", 242.562, 195.0], ["M9", 242.562, 201.0],
  ["M9", 236.312, 289.0], ["M9", 236.312, 295.0], ["M9", 236.312, 301.0], ["M9", 242.562, 289.0], ["M9", 242.562, 295.0], ["M9", 242.562, 301.0],
  ["M9", 236.312, 389.0], ["M9", 236.312, 395.0], ["M9", 236.312, 401.0], ["M9", 242.562, 389.0], ["M9", 242.562, 395.0], ["M9", 242.562, 401.0],
  ["M9", 286.312, 39.0], ["M9", 286.312, 45.0], ["M9", 286.312, 51.0], ["M9", 292.562, 39.0], ["M9", 292.562, 45.0], ["M9", 292.562, 51.0],
  ["M9", 286.312, 139.0], ["M9", 286.312, 145.0], ["M9", 286.312, 151.0], ["M9", 292.562, 139.0], ["M9", 292.562, 145.0], ["M9", 292.562, 151.0],
  ["M9", 286.312, 239.0], ["M9", 286.312, 245.0], ["M9", 286.312, 251.0], ["M9", 292.562, 239.0], ["M9", 292.562, 245.0], ["M9", 292.562, 251.0],
  ["M9", 286.312, 339.0], ["M9", 286.312, 345.0], ["M9", 286.312, 351.0], ["M9", 292.562, 339.0], ["M9", 292.562, 345.0], ["M9", 292.562, 351.0],
  ["M9", 336.312, 89.0], ["M9", 336.312, 95.0], ["M9", 336.312, 101.0], ["M9", 342.562, 89.0], ["M9", 342.562, 95.0], ["M9", 342.562, 101.0],
  ["M9", 336.312, 189.0], ["M9", 336.312, 195.0], ["M9", 336.312, 201.0], ["M9", 342.562, 189.0], ["M9", 342.562, 195.0], ["M9", 342.562, 201.0],
  ["M9", 336.312, 289.0], ["M9", 336.312, 295.0], ["M9", 336.312, 301.0], ["M9", 342.562, 289.0], ["M9", 342.562, 295.0], ["M9", 342.562, 301.0],
  ["M9", 336.312, 389.0], ["M9", 336.312, 395.0], ["M9", 336.312, 401.0], ["M9", 342.562, 389.0], ["M9", 342.562, 395.0], ["M9", 342.562, 401.0],
  ["M9", 386.312, 39.0], ["M9", 386.312, 45.0], ["M9", 386.312, 51.0], ["M9", 392.562, 39.0], ["M9", 392.562, 45.0], ["M9", 392.562, 51.0],
  ["M9", 386.312, 139.0], ["M9", 386.312, 145.0], ["M9", 386.312, 151.0], ["M9", 392.562, 139.0], ["M9", 392.562, 145.0], ["M9", 392.562, 151.0],
  ["M9", 386.312, 239.0], ["M9", 386.312, 245.0], ["M9", 386.312, 251.0], ["M9", 392.562, 239.0], ["M9", 392.562, 245.0], ["M9", 392.562, 251.0],
  ["M9", 386.312, 339.0], ["M9", 386.312, 345.0], ["M9", 386.312, 351.0], ["M9", 392.562, 339.0], ["M9", 392.562, 345.0], ["M9", 392.562, 351.0],
  ["M9", 436.312, 89.0], ["M9", 436.312, 95.0], ["M9", 436.312, 101.0], ["M9", 442.562, 89.0], ["M9", 442.562, 95.0], ["M9", 442.562, 101.0],
  ["M9", 436.312, 189.0], ["M9", 436.312, 195.0], ["M9", 436.312, 201.0], ["M9", 442.562, 189.0], ["M9", 442.562, 195.0], ["M9", 442.562, 201.0],
  ["M9", 436.312, 289.0], ["M9", 436.312, 295.0], ["M9", 436.312, 301.0], ["M9", 442.562, 289.0], ["M9", 442.562, 295.0], ["M9", 442.562, 301.0],
  ["M9", 436.312, 389.0], ["M9", 436.312, 395.0], ["M9", 436.312, 401.0], ["M9", 442.562, 389.0], ["M9", 442.562, 395.0], ["M9", 442.562, 401.0],
  ["M9", 486.312, 39.0], ["M9", 486.312, 45.0], ["M9", 486.312, 51.0], ["M9", 492.562, 39.0], ["M9", 492.562, 45.0], ["M9", 492.562, 51.0],
  ["M9", 486.312, 139.0], ["M9", 486.312, 145.0], ["M9", 486.312, 151.0], ["M9", 492.562, 139.0], ["M9", 492.562, 145.0], ["M9", 492.562, 151.0],
  ["M9", 486.312, 239.0], ["M9", 486.312, 245.0], ["M9", 486.312, 251.0], ["M9", 492.562, 239.0], ["M9", 492.562, 245.0], ["M9", 492.562, 251.0],
  ["M9", 486.312, 339.0], ["M9", 486.312, 345.0], ["M9", 486.312, 351.0], ["M9", 492.562, 339.0], ["M9", 492.562, 345.0], ["M9", 492.562, 351.0],
  ["M9", 536.312, 89.0], ["M9", 536.312, 95.0], ["M9", 536.312, 101.0], ["M9", 542.562, 89.0], ["M9", 542.562, 95.0], ["M9", 542.562, 101.0],
  ["M9", 536.312, 189.0], ["M9", 536.312, 195.0], ["M9", 536.312, 201.0], ["M9", 542.562, 189.0], ["M9", 542.562, 195.0], ["M9", 542.562, 201.0],
  ["M9", 536.312, 289.0], ["M9", 536.312, 295.0], ["M9", 536.312, 301.0], ["M9", 542.562, 289.0], ["M9", 542.562, 295.0], ["M9", 542.562, 301.0],
  ["M9", 536.312, 389.0], ["M9", 536.312, 395.0], ["M9", 536.312, 401.0], ["M9", 542.562, 389.0], ["M9", 542.562, 395.0], ["M9", 542.562, 401.0],
  ["M9", 586.312, 39.0], ["M9", 586.312, 45.0], ["M9", 586.312, 51.0], ["M9", 592.562, 39.0], ["M9", 592.562, 45.0], ["M9", 592.562, 51.0],
  ["M9", 586.312, 139.0], ["M9", 586.312, 145.0], ["M9", 586.312, 151.0], ["M9", 592.562, 139.0], ["M9", 592.562, 145.0], ["M9", 592.562, 151.0],
  ["M9", 586.312, 239.0], ["M9", 586.312, 245.0], ["M9", 586.312, 251.0], ["M9", 592.562, 239.0], ["M9", 592.562, 245.0], ["M9", 592.562, 251.0],
  ["M9", 586.312, 339.0], ["M9", 586.312, 345.0], ["M9", 586.312, 351.0], ["M9", 592.562, 339.0], ["M9", 592.562, 345.0], ["M9", 592.562, 351.0],
  ["M9", 636.312, 89.0], ["M9", 636.312, 95.0], ["M9", 636.312, 101.0], ["M9", 642.562, 89.0], ["M9", 642.562, 95.0], ["M9", 642.562, 101.0],
  ["M9", 636.312, 189.0], ["M9", 636.312, 195.0], ["M9", 636.312, 201.0], ["M9", 642.562, 189.0], ["M9", 642.562, 195.0], ["M9", 642.562, 201.0],
  ["M9", 636.312, 289.0], ["M9", 636.312, 295.0], ["M9", 636.312, 301.0], ["M9", 642.562, 289.0], ["M9", 642.562, 295.0], ["M9", 642.562, 301.0],
  ["M9", 636.312, 389.0], ["M9", 636.312, 395.0], ["M9", 636.312, 401.0], ["M9", 642.562, 389.0], ["M9", 642.562, 395.0], ["M9", 642.562, 401.0],
  ["M9", 686.312, 39.0], ["M9", 686.312, 45.0], ["M9", 686.312, 51.0], ["M9", 692.562, 39.0], ["M9", 692.562, 45.0], ["M9", 692.562, 51.0],
  ["M9", 686.312, 139.0], ["M9", 686.312, 145.0], ["M9", 686.312, 151.0], ["M9", 692.562, 139.0], ["M9", 692.562, 145.0], ["M9", 692.562, 151.0],
  ["M9", 686.312, 239.0], ["M9", 686.312, 245.0], ["M9", 686.312, 251.0], ["M9", 692.562, 239.0], ["M9", 692.562, 245.0], ["M9", 692.562, 251.0],
  ["M9", 686.312, 339.0], ["M9", 686.312, 345.0], ["M9", 686.312, 351.0], ["M9", 692.562, 339.0], ["M9", 692.562, 345.0], ["M9", 692.562, 351.0],
]
