# After the clock tree

# Macro clock pins onto the register tree
# Each macro takes the output net of the nearest tree buffer below its own
# root net, so that it is clocked with the registers around it and never
# behind a clock gate that it was not behind before.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $net $x $y [tree_root $net]]
    }
  }
}

foreach entry $::slice_macro_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best [$block findNet $root_name]
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net x y root
    if {$root ne $root_name} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "Macro $name clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Constraints again, now against the built tree
set ::clock_tree_built 1
source $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair and legalization
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
