# Threshold-voltage ECO on the routed, filled top, sourced before the final report
# The routed repair aims at TOP_ROUTE_SETUP_MARGIN on the flow's extraction,
# which read the top's worst setup paths (cluster inputs into the slices) about
# 8 ps better than sign-off's on the layout of 4d27b05 (-2.5 ps at SS there).
# Each cell on a data path under TOP_ECO_SETUP_MARGIN moves to the next faster
# threshold voltage of the same cell (R to L to SL), in two passes, and nothing
# else changes: the same cells in the same places, the same pins and wires.
# The stage stops the flow if anything else changed, if setup got worse, or if
# hold falls under TOP_ECO_HOLD_FLOOR and below where it stood. (repair_timing
# -sequence vt_swap took its own moves back here, and with -match_cell_footprint
# it changed cell sizes, whose pins the wires then missed.)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer reads extracted parasitics only from SPEF
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef

proc eco_vt_count {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# Each instance with its place and its master's name without the threshold
# voltage, to prove afterwards that only the threshold voltage changed
proc eco_vt_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} base
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $base]
  }
  return $places
}
set places_before [eco_vt_places]

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set masters_before [eco_vt_count]

# The next faster flavor of a cell, or "" where there is none or it is barred
proc eco_vt_faster {name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return "" }
  set next [dict get {R L L SL SL ""} $vt]
  if {$next eq ""} { return "" }
  set faster ${base}_ASAP7_75t_$next
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $faster]} { return "" }
  }
  if {[llength [get_lib_cells -quiet */$faster]] == 0} { return "" }
  return $faster
}

# Two passes: each cell on a data path under the margin moves one flavor faster
# a pass; registers, clock cells and the slices keep theirs
set swaps {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(TOP_ECO_SETUP_MARGIN) \
                      -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_hierarchical]} continue
      dict set cells [get_full_name $cell] 1
    }
  }
  set count 0
  foreach name [dict keys $cells] {
    set from [get_property [get_cells $name] ref_name]
    set to [eco_vt_faster $from]
    if {$to eq "" || [string match ICG* $from]} continue
    if {[replace_cell $name $to]} {
      lappend swaps [list $name $from]
      incr count
    }
  }
  puts "eco vt: pass $pass, [dict size $cells] cells on paths under $::env(TOP_ECO_SETUP_MARGIN) ps, $count swapped"
  if {$count == 0} break
}
# The case that must fail: one cell given another size (TOP_ECO_BAD_CELL)
if {[info exists ::env(TOP_ECO_BAD_CELL)]} {
  replace_cell $::env(TOP_ECO_BAD_CELL) BUFx4_ASAP7_75t_R
  puts "eco vt: $::env(TOP_ECO_BAD_CELL) given BUFx4_ASAP7_75t_R, which must stop the stage"
}
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set swapped 0
dict for {master count} [eco_vt_count] {
  set before [expr {[dict exists $masters_before $master] ? [dict get $masters_before $master] : 0}]
  if {$count > $before} { incr swapped [expr {$count - $before}] }
}
if {[eco_vt_places] ne $places_before} {
  error "eco vt: an instance was added, removed or moved, or changed more than its threshold voltage"
}
puts [format "eco vt: %d cells to another threshold; setup %.2f to %.2f ps, hold %.2f to %.2f ps" \
  $swapped $setup_before $setup_after $hold_before $hold_after]
if {$hold_after < $::env(TOP_ECO_HOLD_FLOOR) && $hold_after < $hold_before} {
  error "eco vt: hold fell to $hold_after ps"
}
if {$setup_after < $setup_before} {
  error "eco vt: setup fell from $setup_before to $setup_after ps"
}
