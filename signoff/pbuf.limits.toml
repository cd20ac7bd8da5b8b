# Anhinga-PBUF block, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                     # twice the top's own estimate of 17,000; slices are counted at their level

[limits]
ir_drop_pct = 2.0                 # top share of 2.4%: 3% at 1.25 times peak draw, less the slice's 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = ["pclk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# port budgets by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["cl*_tx_*", "cl*_rx_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained line rate: one 65-byte packet every two cycles, in and out
[[goal]]
figure = "bench_ingress_cycles_per_packet"
max = 2.0

[[goal]]
figure = "bench_egress_cycles_per_packet"
max = 2.0

# the workload is lossless: a design that drops packets cannot meet the rate this way
[[goal]]
figure = "bench_workload_drops"
max = 0
