# After the clock tree: balance, constraints against the built tree, then repair

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock balance: mean register arrival [format %.1f [mean_clock_arrival clk slow]] ps at SS"
report_clock_skew -setup -clock clk
report_clock_skew -hold -clock clk

# Setup only. With the placement's wire estimates, hold repair here put 17,267
# buffers into the top, and paths such as the return chain into u_egress then
# met by 99 ps once routed. Hold is repaired after global routing.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
