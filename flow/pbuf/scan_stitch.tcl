# Top scan segments, stitched by location after global placement
# Chain k runs from scan_in[k] through top segment k and a lockup latch into
# segment (k mod 4) of slice (k div 4), whose end drives scan_out[k]. Each
# half of the die is cut into segments along a serpentine, so that no segment
# crosses the die. The APB side (pclk) heads the first segment and ends in a
# lockup latch on pclk.
# ASAP7 scan flops have QN only, so a chain inverts from flop to flop.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Clock domain of a flop: the port behind its clock net, through clock gates and buffers
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} { return [[lindex $bterms 0] getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# Clock group of a flop: the clock gate that drives it, or none for the free-running
# registers. Before the tree is built a flop's clock pin sits on the gate's output.
proc clock_group {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set band [expr {round(20 * 0.27 * $dbu)}]
set apb {}
set west {}
set east {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL" || [[$inst getMaster] isBlock]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if {$domain eq "pclk"} {
    lappend apb [list pclk $x [$inst getName]]
  } elseif {$domain eq "clk"} {
    # Both halves run from north to south
    set row_band [expr {-($y / $band)}]
    set key [expr {$row_band % 2 ? -$x : $x}]
    set group [clock_group [[$inst findITerm CLK] getNet]]
    if {$x < $die_centre} {
      lappend west [list $row_band $key [$inst getName] clk $group]
    } else {
      lappend east [list $row_band $key [$inst getName] clk $group]
    }
  } else {
    error "scan flop [$inst getName] on clock '$domain'"
  }
}
# lsort is stable, so the second sort keeps the serpentine inside each band.
# The flops of one clock group then follow each other, groups in the order in
# which the serpentine first meets them: a hop between two groups crosses the
# skew between their trees, and at FF 6,938 of 9,159 hold misses were such
# scan hops when the chains ran by location alone.
proc serpentine {flops} {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set rank {}
  foreach flop $ordered {
    set group [lindex $flop 4]
    if {![dict exists $rank $group]} { dict set rank $group [dict size $rank] }
  }
  set keyed [lmap flop $ordered {list [dict get $rank [lindex $flop 4]] [lindex $flop 3] [lindex $flop 2]}]
  lmap flop [lsort -integer -index 0 $keyed] {
    list [lindex $flop 1] [lindex $flop 2]
  }
}
# No chain may end on a synchronizer's first stage, nor may one feed a lockup
# latch: the APB run puts its first stages at its head, and a segment that
# would end on one ends on the flop before them instead.
proc first_stages_first {flops} {
  set first {}
  set rest {}
  foreach flop $flops {
    if {[string match {*stage1*} [lindex $flop 2]]} {
      lappend first $flop
    } else {
      lappend rest $flop
    }
  }
  concat $first $rest
}

proc end_off_first_stages {flops} {
  for {set j [expr {[llength $flops] - 1}]} {$j >= 0} {incr j -1} {
    if {![string match {*stage1*} [lindex $flops $j 1]]} break
  }
  if {$j < 0 || $j == [llength $flops] - 1} {
    return $flops
  }
  concat [lreplace $flops $j $j] [list [lindex $flops $j]]
}

set halves [list \
  [concat [lmap flop [first_stages_first [lsort -integer -index 1 $apb]] {list pclk [lindex $flop 2]}] [serpentine $west]] \
  [serpentine $east]]

# The halves get segments in proportion to their flops, so that every chain
# is within a flop of its share. A half's segments feed the chains of the
# slices on its side, north before south as the serpentine runs. Where the
# west half has fewer than 16 segments, the chains it leaves over (south-west)
# take the last, southernmost segments of the east half.
set west_count [llength [lindex $halves 0]]
set total [expr {$west_count + [llength [lindex $halves 1]]}]
set west_segments [expr {int(round(32.0 * $west_count / $total))}]
set west_chains {0 1 2 3 4 5 6 7 16 17 18 19 20 21 22 23}
set east_chains {8 9 10 11 12 13 14 15 24 25 26 27 28 29 30 31}
if {$west_segments <= 16} {
  set east_chains [concat $east_chains [lrange $west_chains $west_segments end]]
} else {
  set west_chains [concat $west_chains [lrange $east_chains end-[expr {$west_segments - 17}] end]]
  set east_chains [lrange $east_chains 0 end-[expr {$west_segments - 16}]]
}
set segments {}
foreach half $halves pieces [list $west_segments [expr {32 - $west_segments}]] chain_list [list $west_chains $east_chains] {
  set count [llength $half]
  for {set i 0} {$i < $pieces} {incr i} {
    set first [expr {$i * $count / $pieces}]
    set last [expr {($i + 1) * $count / $pieces - 1}]
    lappend segments [list [lindex $chain_list $i] [end_off_first_stages [lrange $half $first $last]]]
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc add_latch {block master name clock data x y} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set output [new_net $block ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

set clock_net [[$block findBTerm clk] getNet]
set apb_clock [[$block findBTerm pclk] getNet]
foreach entry $segments {
  lassign $entry chain flops
  set slice [$block findInst u_slice[expr {$chain / 4}]]
  set slice_in [$slice findITerm "scan_in\[[expr {$chain % 4}]\]"]

  # The port buffer's output is the head of the chain
  set head [$slice_in getNet]
  if {$head eq "NULL"} { error "[$slice getName] has no scan input $chain" }
  $slice_in disconnect

  set previous $head
  set domain ""
  foreach flop $flops {
    lassign $flop flop_domain name
    set inst [$block findInst $name]
    if {$domain eq "pclk" && $flop_domain eq "clk"} {
      lassign [$inst getLocation] x y
      set previous [add_latch $block $latch_master scan_lockup_apb $apb_clock $previous $x $y]
    }
    set domain $flop_domain
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The lockup latch sits at the slice pin, so that the long hop from the
  # segment's end is a whole cycle and the latch's half cycle is a short wire.
  lassign [$slice_in getAvgXY] found x y
  set previous [add_latch $block $latch_master scan_lockup_$chain $clock_net $previous $x $y]
  $slice_in connect $previous
  puts "scan chain $chain: [llength $flops] top flops, then [$slice getName] segment [expr {$chain % 4}]"
}

# A slice's scan_out comes straight from its last scan flop, and the net runs
# to the test pins on the west edge, so a strong buffer at the slice pin
# takes the long wire off the flop (578 ps of slew at SS without it).
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} continue
  foreach term [$slice getITerms] {
    if {![string match {scan_out*} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [$net getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name scan_out_buffer
  }
}

estimate_parasitics -placement
