# Reset block at the die centre, in the row channel between the slice rows

# port_open gates s_axis_tready on the west edge and m_axis_tvalid on the east edge, each
# with less than 0.5 ns left after its port budget, and it comes from stage2 and the
# release flag behind the synchronizer. From either column the far port is 700 um away,
# about 0.45 ns of buffered wire, so the synchronizer and the pipeline sit midway and the
# gates go to their ports.
# core_rst_n reaches both columns as well. slice_rst_n stays free, since each copy belongs
# beside its own slice.
# A fence in this channel left global placement no free rows, so the cells are placed by
# hand, one to a row, and kept FIRM.
set block [ord::get_db_block]
set north [[$block findInst u_slice1] getBBox]
set south [[$block findInst u_slice5] getBBox]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$south yMax] && [$box yMax] <= [$north yMin] && [$box xMin] < $centre && [$box xMax] > $centre} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

proc overlaps {block x0 y0 x1 y1} {
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_reset.u_reset_sync.*} $name] || [regexp {^u_reset\.(stage[12]|release1|released|ready1|core_ready|core_rst_n)\$} $name]} {
    lappend members $inst
  }
}

set index 2
foreach inst $members {
  lassign [lindex $rows $index] y row
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($centre - $origin) / $site) * $site}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while {[overlaps $block $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
    incr x $site
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "reset block: [llength $members] cells at x = [format %.1f [ord::dbu_to_microns $centre]] um"
