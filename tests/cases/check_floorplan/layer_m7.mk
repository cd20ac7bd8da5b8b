# Settings of the small placed case
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M7
export SLICE_SCAN_CHAINS = 4
