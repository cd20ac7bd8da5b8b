# Clock balance between the register groups and the slices at SS
# Each group (the free-running registers of a column's band, each clock gate's
# registers, and each slice) is measured on a sample of
# its leaves and delayed by buffers ahead of its root until it meets the
# latest group. A slice's leaves are taken as its clock pin plus
# TOP_CLOCK_SLICE_INSERTION, the insertion delay that the slice's view gives.

set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx4_ASAP7_75t_R]

proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

proc clock_leaves {net limit} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0 && [llength $leaves] < $limit} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $leaves
}

proc group_mean {net} {
  set leaves [clock_leaves $net 64]
  set sum 0.0
  foreach leaf $leaves {
    set sum [expr {$sum + [arrival [get_pins $leaf]]}]
    if {[string match u_slice*/clk $leaf]} {
      set sum [expr {$sum + $::env(TOP_CLOCK_SLICE_INSERTION)}]
    }
  }
  expr {$sum / [llength $leaves]}
}

# Groups: the root pin that a delay goes in front of, and the net below it
set groups {}
foreach root [$block getInsts] {
  if {[string match clk_registers_* [$root getName]]} {
    lappend groups [list [$root findITerm A] [[$root findITerm Y] getNet]]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend groups [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
  }
}
foreach slice {0 1 2 3 4 5 6 7} {
  set root [$block findInst clk_slice_$slice]
  lappend groups [list [$root findITerm A] [[$root findITerm Y] getNet]]
}

set target 0.0
foreach group $groups {
  set target [expr {max($target, [group_mean [lindex $group 1]])}]
}
puts "clock balance: target [format %.1f $target] ps at SS"

# A BUFx4 in front of a root adds about 30 ps at SS, more than it would alone
# because the root buffer is a heavy load. The first round stays below the gap,
# and the second uses each group's own measured step.
proc delay_group {block master root count tag} {
  set inst [$root getInst]
  for {set i 0} {$i < $count} {incr i} {
    set input [$root getNet]
    set name "clk_delay_[$inst getName]_${tag}_$i"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $root disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $root connect $output
  }
}

set first {}
foreach group $groups {
  lassign $group root net
  set before [group_mean $net]
  set count [expr {int(($target - $before) / 30.0)}]
  delay_group $block $delay_master $root $count a
  lappend first [list $before $count]
}
estimate_parasitics -placement
foreach group $groups measured $first {
  lassign $group root net
  lassign $measured before count
  set now [group_mean $net]
  set step [expr {$count > 0 ? ($now - $before) / $count : 30.0}]
  set more [expr {int(round(($target - $now) / $step))}]
  delay_group $block $delay_master $root $more b
  puts "clock balance: [[$root getInst] getName] [format %.1f [expr {$target - $before}]] ps early, [expr {$count + max($more, 0)}] buffers"
}
estimate_parasitics -placement

foreach group $groups {
  lassign $group root net
  puts "clock balance: [[$root getInst] getName] group at [format %.1f [group_mean $net]] ps"
}
