# Placement settings of the layout tool's own, sourced by the chain placement

# Chain nets on the upper layers
# The setting is stored with each net, and the tool's estimates, repairs and
# routers keep to it; buffers that repair adds later take it over.
set_net_routing -layers $::env(SLICE_CHAIN_LAYERS) [get_nets $::slice_chain_nets]
puts "Chain nets on $::env(SLICE_CHAIN_LAYERS): [llength $::slice_chain_nets]"

# Price of area in repair
# Stored in the design, so it holds for every later repair. The slice has
# room to spare (cells take a third of the free area) and every chain hop
# costs the top a share of its period, so repair may spend 20% of area for
# each 1% of period.
set_opt_config -area_per_period 20
