# Synthesis of the top pbuf with the slice as a black box
# gatesyn tools/top_synth.tcl OUT_DIR SOURCES_LIST [SLICE_LIB]
lassign $argv out_dir source_list slice_lib

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT] $group].lib.gz
  }
}
if {$slice_lib ne ""} {
  read_liberty $slice_lib
}

# DFFHQx4 has no scan twin, and the platform bars the rest. The clock gates stay barred,
# except the RVT ICGx1 that the read buffer's gates instantiate (rtl/lib/pbuf_clock_gate.sv).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4_ASAP7*}

set sources [split [string trim [read [open $source_list]]] "\n"]
read_rtl -top pbuf -blackbox pbuf_slice {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design pbuf

read_sdc -read_dir /opt/signoff constraints/pbuf.sdc
set_thread_count $::env(TOP_THREADS)
synthesize -effort 2

write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area >> $out_dir/synth_cells.rpt
report_wns -max >> $out_dir/synth_cells.rpt
report_tns -max >> $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
