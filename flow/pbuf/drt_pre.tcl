# Before detailed routing: slew on the scan enable and test mode trees
# The flow times the functional mode, where scan_en and test_mode are held at 0,
# so no repair sees a slew on their trees, and sign-off's electrical check
# found three pins of the test mode tree over Liberty's 320 ps (346.9 ps at
# load_slew19691/A, runs/top_07). Both ports are freed here for one repair of
# slew and capacitance with a 10% margin, and held at 0 again after it.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
set case_ports [get_ports {scan_en test_mode}]
unset_case_analysis $case_ports
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
set_case_analysis 0 $case_ports
