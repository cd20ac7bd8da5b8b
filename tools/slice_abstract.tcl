# Two abstracts of the slice for flow/pbuf_slice/abstract_lef.py, which builds
# the hand-off abstract from them: every occupied layer blocked, and every
# shape as drawn. Also the supply shapes that cross the slice outline, with
# their nets, so that the script can give those parts to the supply pins.
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OCCUPIED_LEF)
write_abstract_lef -bloat_factor 0 $::env(REAL_LEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SUPPLY_EDGE) w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts $out [format "%s %.3f %.3f %.3f %.3f" [$net getName] \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
}
close $out
