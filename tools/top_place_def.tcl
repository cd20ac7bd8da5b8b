# Placed top: DEF for sign-off and the picture, and slack at the slow corner
set results $::env(TOP_BUILD)/orfs/results/asap7/pbuf/base
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $results/3_6_place_repair_timing.odb
write_def $::env(TOP_BUILD)/placed.def

foreach vt {R L SL} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}VT] $group].lib.gz
  }
}
if {[info exists ::env(TOP_SLICE_LIB)] && $::env(TOP_SLICE_LIB) ne ""} {
  read_liberty $::env(TOP_SLICE_LIB)
}
read_sdc constraints/pbuf.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TOP_BUILD)/place_timing.rpt w]
puts $report "wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max]"
puts $report "hold [sta::worst_slack_cmd min]"
close $report
sta::redirect_file_begin $::env(TOP_BUILD)/place_paths.rpt
report_checks -group_path_count 10 -format end
report_checks -group_path_count 2
sta::redirect_file_end
