# Anhinga-PBUF slice partition, placed eight times: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                     # twice the slice's own estimate of 24,000

[limits]
ir_drop_pct = 0.4                 # slice share of 2.4%: 3% at 1.25 times peak draw, less the top's 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# core clock: 1.2 GHz, except scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 0.8333

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]
