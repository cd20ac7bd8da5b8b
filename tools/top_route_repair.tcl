# Repair on the extracted route, sourced after detailed routing
# Hold repair after global routing works on estimated wires, and the routed top
# kept hold misses on its port paths at sign-off. The layout tool repairs,
# reroutes and extracts again, and undoes a round that loses.
# The stage reads no barred cells of its own
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -all_gains -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
