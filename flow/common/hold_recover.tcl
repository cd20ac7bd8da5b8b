# Hold buffers that hold repair left with more slack than they need
# Sourced after global routing and its repair. Hold repair pads an end until it
# meets the margin, but buffers put in at one stage stay when later stages
# (other buffers on the same path, the clock tree's balance, new wires) make
# them surplus. On the routed top such buffers sat on paths from the cluster and
# stream inputs, where they cost setup at SS (runs/top_07). A hold buffer is
# taken out when the worst hold path through its output, at every corner, keeps
# the margin once the buffer's own delay on that path is gone. Buffers on the
# worst setup paths go first, and timing is updated after each removal.
# Environment: HOLD_RECOVER_MARGIN (ps, default the flow's hold margin plus 3),
# HOLD_RECOVER_PATTERN (instance names, default hold*).

set recover_margin [expr {$::env(HOLD_SLACK_MARGIN) + 3}]
if {[info exists ::env(HOLD_RECOVER_MARGIN)]} {
  set recover_margin $::env(HOLD_RECOVER_MARGIN)
}
set recover_pattern hold*
if {[info exists ::env(HOLD_RECOVER_PATTERN)]} {
  set recover_pattern $::env(HOLD_RECOVER_PATTERN)
}

# The delay that a buffer adds to a path: the arrival at its output less that
# at its input, on the path's own points
proc hold_recover_path_delay {path in_pin out_pin} {
  set in_arrival ""
  set out_arrival ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {$pin eq $in_pin} { set in_arrival [get_property $point arrival] }
    if {$pin eq $out_pin} { set out_arrival [get_property $point arrival] }
  }
  if {$in_arrival eq "" || $out_arrival eq ""} {
    return ""
  }
  return [expr {$out_arrival - $in_arrival}]
}

# Worst hold slack through the output, less the buffer's delay, over the corners
proc hold_recover_spare {inst corners} {
  set name [get_full_name $inst]
  set in_pin "$name/A"
  set out_pin "$name/Y"
  set spare ""
  foreach corner $corners {
    set path [lindex [find_timing_paths -through [get_pins $out_pin] -path_delay min -corner $corner] 0]
    if {$path eq ""} {
      continue
    }
    set delay [hold_recover_path_delay $path $in_pin $out_pin]
    if {$delay eq ""} {
      return ""
    }
    set value [expr {[get_property $path slack] - $delay}]
    if {$spare eq "" || $value < $spare} {
      set spare $value
    }
  }
  return $spare
}

proc hold_recover_run {margin pattern} {
  set corners [sta::corners]
  set corner_names [lmap corner $corners { $corner name }]
  set buffers {}
  foreach inst [get_cells -quiet $pattern] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      continue
    }
    set setup [get_property [get_pins [get_full_name $inst]/Y] slack_max]
    if {![string is double -strict $setup]} {
      continue
    }
    lappend buffers [list $setup $inst]
  }
  puts "hold recovery: [llength $buffers] hold buffers, margin $margin ps, corners $corner_names"
  set removed 0
  set area 0.0
  foreach entry [lsort -real -index 0 $buffers] {
    set inst [lindex $entry 1]
    set spare [hold_recover_spare $inst $corner_names]
    if {$spare eq "" || $spare < $margin} {
      continue
    }
    set area [expr {$area + [get_property [get_lib_cells -of_objects $inst] area]}]
    # remove_buffers with no instance strips every buffer: count them around it
    set before [llength [[ord::get_db_block] getInsts]]
    remove_buffers $inst
    if {[llength [[ord::get_db_block] getInsts]] != $before - 1} {
      error "hold recovery: removing [get_full_name $inst] changed more than one instance"
    }
    incr removed
  }
  puts "hold recovery: removed $removed buffers, [format %.1f $area] um2"
  return $removed
}

global_route -start_incremental
hold_recover_run $recover_margin $recover_pattern
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
