# Before global routing

# M6 reserve
# M6 holds no cell pins, only long straight wires over the macros, so it
# needs less room kept for detailed routing than the platform's quarter.
# With a quarter held back, chain nets over the payload stripe took M5
# detours of up to 90 um at global routing. With a tenth, detailed routing
# was left with thousands of M6 shorts.
set_global_routing_layer_adjustment M6 0.15
