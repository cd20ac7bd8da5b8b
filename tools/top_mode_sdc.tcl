# Hand-off SDC of the routed top for one mode, with every port reference resolved
read_db $::env(ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_sdc -digits 3 $::env(MODE_SDC)
