# Slice synthesis with gatesyn
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Libraries, macros last
read_liberty $::env(SYNTH_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# Register and polarity rules
# Registers stay as written, constant or equal ones too, so that the RTL
# check of sign-off can pair them; the scan swap needs every flop upright.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(DESIGN_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
report_estimate -path_count 5
report_cell_usage
write_netlist $out_dir/$::env(DESIGN_TOP).v
