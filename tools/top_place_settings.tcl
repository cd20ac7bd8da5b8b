# Placement settings of the layout tool's own for the top, sourced before global placement

# Port buffers at their pins
# The cluster ports sit 10 um above their slice pins with 60 ps or less of their budget
# left, and buffers that placement spread along the edge cost 80 ps and more.
set_opt_config -keep_port_buffers 1

# Repair past the unreachable ends
# The feed-through chains of the slices miss by more than repair can win at the top, so
# without this it stops early and leaves the ends that are within reach.
set_opt_config -close_reachable 1
