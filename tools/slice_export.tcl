# Placed slice to DEF and netlist
read_db $::env(ODB)
write_def $::env(DEF)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
