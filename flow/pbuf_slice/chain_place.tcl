# Chain feed-throughs on the line between their pins

source $::env(SLICE_CHAIN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [[$block getDieArea] xMax]

# Stations
# A chain crosses the header store, the west logic region, the payload
# stripe and the east logic region. With a cell at the west edge of the
# west region, one at its east edge and one as far again to the east, the
# three cells of a hop stand about 52 um apart, also across the channel to
# the next slice, so every wire between them is about a third of the hop.
# Stations stand half a micron inside the 2 um of rows that the macros keep
# clear.
set halo [expr {round(2.5 * $dbu)}]
set header_right 0
set payload_left $width
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_64x256"} {
    set header_right [expr {max($header_right, [$box xMax])}]
  } elseif {$master eq "fakeram_256x128"} {
    set payload_left [expr {min($payload_left, [$box xMin])}]
  }
}
set west_station [expr {$header_right + $halo}]
set middle_station [expr {$payload_left - $halo}]
set east_station [expr {min(2 * $middle_station - $west_station, $width - $halo)}]
puts [format "Chain stations at x = %.2f, %.2f and %.2f um" \
  [expr {$west_station / double($dbu)}] [expr {$middle_station / double($dbu)}] [expr {$east_station / double($dbu)}]]

# Port buffers of the chains start at x4, the drive that the hop budget
# assumes. Repair may size them up, and sizes the logic between them.
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

# Placement of each path
# The first cell of a path goes to the station at its entry, the last to
# the station at its exit, and the logic between them to the middle one.
set ::slice_chain_nets {}
set moved 0
foreach path [chain_paths 6] {
  lassign $path in_bterm out_bterm direction cells
  if {![llength $cells]} continue
  if {$direction eq "east"} {
    set entry $west_station
    set exit $east_station
  } else {
    set entry $east_station
    set exit $west_station
  }

  lassign [$in_bterm getFirstPinLocation] found pin_x pin_y
  set last [expr {[llength $cells] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    set inst [$block findInst [lindex $cells $i]]
    if {$i == 0} {
      set x $entry
    } elseif {$i == $last} {
      set x $exit
    } else {
      set x $middle_station
    }
    if {($i == 0 || $i == $last) && [string match BUFx* [[$inst getMaster] getName]]} {
      $inst swapMaster $port_buffer
    }
    set cell_width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $cell_width / 2}] $pin_y
    incr moved
  }

  lappend ::slice_chain_nets [[$in_bterm getNet] getName] [[$out_bterm getNet] getName]
  foreach name [lrange $cells 0 end-1] {
    foreach net [chain_cell_nets [$block findInst $name] forward] {
      lappend ::slice_chain_nets [$net getName]
    }
  }
}
set ::slice_chain_nets [lsort -unique $::slice_chain_nets]
puts "Chain cells placed on their pin lines: $moved, on [llength $::slice_chain_nets] nets"

# Layers of the chain nets and repair settings of the layout tool
if {[info exists ::env(SLICE_PLACE_SETTINGS_TCL)]} {
  source $::env(SLICE_PLACE_SETTINGS_TCL)
}
