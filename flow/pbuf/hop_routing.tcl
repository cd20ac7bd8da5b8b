# Slice hops onto regular wiring

set block [ord::get_db_block]
set encoder [odb::dbWireEncoder]
set count 0
set length 0

# The hops are drawn as special wires before global routing, which keeps the
# router off their pins, but the sign-off extraction skips special wiring.
# Each one is redrawn here as its net's regular wire with the same segment. A
# regular path takes its width from the layer, so a hop must have the layer's
# default width.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set swires [$net getSWires]
  set boxes [concat {*}[lmap swire $swires {$swire getWires}]]
  if {[llength $boxes] != 1 || [$net getWire] ne "NULL" || [llength [$net getITerms]] != 2} {
    error "special net [$net getName] is not a slice hop"
  }

  set box [lindex $boxes 0]
  set layer [$box getTechLayer]
  set width [$layer getWidth]
  if {[$box isVia] || [$layer getDirection] ne "HORIZONTAL" || [$box getDY] != $width} {
    error "hop [$net getName] is not a horizontal wire of the default width on its layer"
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]

  foreach swire $swires { odb::dbSWire_destroy $swire }
  $net clearSpecial
  foreach term [$net getITerms] { $term clearSpecial }

  # The path runs between the centres of the segment's end squares, and the
  # default extension of half a width brings it back to the drawn box.
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$x0 + $width / 2}] [expr {$y0 + $width / 2}]
  $encoder addPoint [expr {$x1 - $width / 2}] [expr {$y0 + $width / 2}]
  $encoder end

  set bounds [$wire getBBox]
  if {[$bounds xMin] != $x0 || [$bounds xMax] != $x1 || [$bounds yMin] != $y0 || [$bounds yMax] != $y0 + $width} {
    error "hop [$net getName] was redrawn with other bounds"
  }
  incr count
  incr length [expr {$x1 - $x0}]
}

puts "slice hops as regular wires: $count, [format %.1f [ord::dbu_to_microns $length]] um"
