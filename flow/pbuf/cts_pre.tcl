# Clock trunk and H-tree of clk, placed by hand ahead of the tree builder
# The trunk runs from the west pin along the row channel to the die centre.
# There one branch feeds two level 1 taps and four position buffers, each of
# which feeds the clock pins of the two slices of its position, and a second
# branch feeds a tap in each column. The tree builder then grows the
# columns' trees from their taps, and every other clock net from its root.

set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5

source $::env(TOP_FLOW_DIR)/clock_plan.tcl
set positions $sinks

set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]

# Buffers go on the site and row grid, and detailed placement moves them off
# whatever they overlap. A net must not share its driver's name, which a
# netlist reader would take for a second declaration.
proc add_buffer {block master name x y input} {
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {round([ord::microns_to_dbu $x] / $site) * $site}]
  set y [expr {round([ord::microns_to_dbu $y] / $row) * $row}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Sinks off the clock port
set root [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Trunk: 120 um stages from the pin to the centre
set net $root
set stage 0
foreach x [list 5.0 125.0 245.0] {
  set net [add_buffer $block $trunk_master clk_trunk_$stage $x $channel $net]
  incr stage
}
set trunk $net

# Slice branch: centre, level 1 taps, one buffer a position, and one buffer at
# each slice's clock pin, all in the channel, so that each slice can be delayed
# on its own.
set centre_net [add_buffer $block $trunk_master clk_hub_slices $centre $channel $trunk]
set slice_nets {}
set position_nets {}
foreach entry $positions {
  lassign $entry position x north south
  set pair [expr {$position / 2}]
  if {![info exists tap_net($pair)]} {
    set tap_net($pair) [add_buffer $block $trunk_master clk_tap_$pair [lindex $taps $pair] $channel $centre_net]
  }
  set position_net [add_buffer $block $trunk_master clk_position_$position $x $channel $tap_net($pair)]
  dict set position_nets $position [list $x $position_net]
  dict set slice_nets $position [add_buffer $block $trunk_master clk_slice_$position [expr {$x + 2.0}] $channel $position_net]
  dict set slice_nets [expr {$position + 4}] [add_buffer $block $trunk_master clk_slice_[expr {$position + 4}] [expr {$x - 2.0}] $channel $position_net]
}

# Column branch: centre, two repeaters each way, then the column taps. Each
# tap feeds the column's clock gates and the root buffers of its free-running
# registers, so that every group below a tap can be delayed on its own once
# the trees are built.
set column_hub [add_buffer $block $trunk_master clk_hub_columns $centre $channel $trunk]
set column_taps {}
foreach side {west east} column [list $west_column $east_column] {
  set net $column_hub
  set step [expr {($column - $centre) / 3}]
  for {set i 1} {$i < 3} {incr i} {
    set net [add_buffer $block $trunk_master clk_${side}_$i [expr {$centre + $i * $step}] $channel $net]
  }
  lappend column_taps [add_buffer $block $trunk_master clk_${side}_tap $column $channel $net]
}

# Sinks onto the H-tree: slice pins to their position, clock gates to their
# column's tap, and registers and lockup latches into groups by place. A
# column's registers are split into TOP_COLUMN_BANDS bands along its height,
# each with its own root at the band's centre fed from the column's tap. The
# few that stand between the slices (the reset controller, the lockup latches
# at the slices' scan inputs) get a root at the nearest slice position. One
# root for a whole column, with these among its sinks, gave a six-level tree
# 300 um long, the latest group, to which all others were delayed.
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set band_height [expr {[ord::dbu_to_microns [$core dy]] / $::env(TOP_COLUMN_BANDS)}]
set centre_dbu [ord::microns_to_dbu $centre]
set row_west [[[$block findInst u_slice0] getBBox] xMin]
set row_east [[[$block findInst u_slice3] getBBox] xMax]
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set side [expr {$x < $centre_dbu ? 0 : 1}]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_slice(\d)} [$inst getName] -> slice
    $iterm connect [dict get $slice_nets $slice]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $column_taps $side]
  } elseif {$x > $row_west && $x < $row_east} {
    set nearest ""
    dict for {position entry} $position_nets {
      set distance [expr {abs([ord::dbu_to_microns $x] - [lindex $entry 0])}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $position
        set best $distance
      }
    }
    dict lappend groups [list position$nearest [lindex [dict get $position_nets $nearest] 1]] $iterm
  } else {
    set band [expr {int(([ord::dbu_to_microns $y] - $core_bottom) / $band_height)}]
    set band [expr {min(max($band, 0), $::env(TOP_COLUMN_BANDS) - 1)}]
    dict lappend groups [list [lindex {west east} $side]_$band [lindex $column_taps $side]] $iterm
  }
}

# One root a group, at the centre of its sinks
set column_roots {}
dict for {key group} $groups {
  lassign $key tag feed
  set x 0
  set y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $group]
  set root [add_buffer $block $trunk_master clk_registers_$tag \
    [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]] $feed]
  foreach iterm $group {
    $iterm connect $root
  }
  lappend column_roots $root
}

# Clock gates split by location
# A gate at the root of a thousand registers or more drove a six-level subtree,
# and those groups were the latest of all, to which every other group was
# delayed; a gate at the root of a few hundred sees its clock a subtree ahead
# of them, which a late enable from a port (m_axis_tready into the rejoiner's
# carry gate) missed by 30 ps after global routing. Each gate is copied until
# every copy drives at most TOP_GATE_SINKS neighbours, by halving the sinks
# along the longer side of their box. The copies share the gate's clock and
# enables, and each one stands at the centre of its own registers.
proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 0 : 1}]
  set keyed [lmap iterm $sinks x $xs y $ys { list [expr {$axis == 0 ? $x : $y}] [[$iterm getInst] getName] $iterm }]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]
}

set site [ord::microns_to_dbu 0.054]
set row [ord::microns_to_dbu 0.27]
set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [split_by_location $sinks $::env(TOP_GATE_SINKS)]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    if {$group eq [lindex $groups 0]} {
      set copy $gate
    } else {
      set name "[$gate getName]_part[incr part([$gate getName])]"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength $group]
    $copy setLocation [expr {round($x / $count / $site) * $site}] [expr {round($y / $count / $row) * $row}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock gates: $copies copies at most $::env(TOP_GATE_SINKS) registers each"

# Nets for the tree builder: the column taps, every clock gate's output and
# the other clocks' roots. Without the list it would buffer the trunk again.
set tree_nets [concat $column_taps $column_roots]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach port {pclk tck} {
  lappend tree_nets [[$block findBTerm $port] getNet]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [lmap net $tree_nets {$net getName}]]
puts "clock trunk: [llength $sinks] sinks, [llength $tree_nets] nets for the tree builder"
