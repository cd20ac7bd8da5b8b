# After the clock tree

# Macro clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pin, driven from the
# same net as the nearest leaf buffer below its own root net, so that it is
# clocked with the registers around it and never behind a clock gate that
# it was not behind before. Hung straight on a leaf net, the payload
# macros' long wires slowed the clock edge at all 30 registers of that
# leaf to 75 ps at TT.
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
      lappend leaves [list $net $x $y [tree_root $net] [$iterm getInst]]
    }
  }
}

set count 0
foreach entry $::slice_macro_clocks {
  lassign $entry name root_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf net x y root driver
    if {$root ne $root_name} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    $pin connect [$block findNet $root_name]
    puts "Macro $name clocked from its root net $root_name"
    continue
  }
  incr count
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "Macro $name clocked from clkbuf_macro_$count, a twin of [$best getName] [expr {$best_distance / 1000.0}] um away"
}

# Clock gates far from their tree buffer
# A gate whose clock wire is long gets a buffer beside it. The ingress
# gate stood 86 um from its leaf buffer, and its 81 ps clock edge at SS
# raised its setup time to 99 ps, which its enable from the west chain
# pins missed by 25 ps.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < 20000} continue
  incr count
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_gate_$count"]
  set gate_net [odb::dbNet_create $block "clknet_gate_$count"]
  $gate_net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $gate_net
  $pin connect $gate_net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "Clock gate [$inst getName] driven by clkbuf_gate_$count beside it, [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / 1000.0}] um from [[$driver getInst] getName]"
}

# Free-running registers onto the gated registers' arrival
# The gate buffers above add a stage that the tree builder never saw, so the
# 34 registers behind no gate (the front end's valid, hit and command
# registers) were clocked up to 51 ps ahead of the mean at SS, outside the
# 5% window that port registers must keep. Each branch that holds no gate
# gets buffers ahead of its root until its mean arrival at SS lies within
# half a buffer's delay of the gated registers' mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

# Walk a clock net down through buffers: its register pins, and whether a
# gate lies anywhere below it
proc clock_branch {net} {
  set registers {}
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]]} {
      lassign [clock_branch [[$inst findITerm Y] getNet]] below below_gated
      lappend registers {*}$below
      set gated [expr {$gated || $below_gated}]
    } elseif {[string match ICG* [$master getName]]} {
      set gated 1
    } elseif {[$master getType] ne "BLOCK"} {
      lappend registers $iterm
    }
  }
  list $registers $gated
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [clock_arrival $iterm]}] }
  expr {$sum / [llength $iterms]}
}

# Topmost buffers with no gate below them
proc free_branches {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    lassign [clock_branch $output] registers gated
    if {$gated} {
      lappend roots {*}[free_branches $output]
    } elseif {[llength $registers] > 0} {
      lappend roots [list [$inst findITerm A] $registers]
    }
  }
  return $roots
}

set gated_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gated_registers {*}[lindex [clock_branch [[$inst findITerm GCLK] getNet]] 0]
}
set target [mean_arrival $gated_registers]
puts "Gated registers: [llength $gated_registers], mean clock arrival [format %.1f $target] ps at SS"

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach branch [free_branches [[$block findBTerm clk] getNet]] {
  lassign $branch root registers
  set inst [$root getInst]
  set before [mean_arrival $registers]
  set now $before
  set step 20.0
  set added 0
  while {$target - $now > $step / 2 && $added < 8} {
    set name "clkbuf_delay_[$inst getName]_$added"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block "clknet_delay_[$inst getName]_$added"]
    $output setSigType CLOCK
    set input [$root getNet]
    $root disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $root connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set last $now
    set now [mean_arrival $registers]
    set step [expr {max($now - $last, 1.0)}]
    incr added
  }
  puts "Free-running branch [$inst getName]: [llength $registers] registers, [format %.1f $before] to [format %.1f $now] ps with $added buffers"
}

global_connect
detailed_placement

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
