# Slice macros: header store west, payload stripe back to back, ring above it

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[$die yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Neighbouring macros stand SLICE_MACRO_GAP apart: abutted, their M4 pins
# and obstructions broke the spacing rules at the shared edge.
set gap $::env(SLICE_MACRO_GAP)

# Header store
# Four 64x256 macros stacked against the west and north edges, pins facing
# east (MY). The strip under them holds the west M4 chain pins.
set header [macros_of fakeram7_64x256]
if {[llength $header] != 4} { error "expected 4 header macros, found [llength $header]" }
for {set i 0} {$i < 4} {incr i} {
  put_macro [lindex $header $i] 0 [expr {$height - 46.8 * ($i + 1) - $gap * $i}] MY
}

# Payload stripe
# Two columns back to back, two macros high from the south edge: the west
# column faces the logic beside the header store (R0), the east column the
# logic at the east edge (MY). The west logic region is 56.7 um wide,
# because the header store, the west column, the ring and the cluster port
# all open into it and most cells gather there; the east one is 21.2 um
# (SLICE_PAYLOAD_WEST). Positions are multiples of 0.048 um in y, so that
# the M4 pins sit on tracks.
set payload [macros_of fakeram_256x128]
if {[llength $payload] != 4} { error "expected 4 payload macros, found [llength $payload]" }
set west_column $::env(SLICE_PAYLOAD_WEST)
# The columns' M4 obstructions cover the whole macro, so back to back they
# too keep SLICE_MACRO_GAP apart, rounded up to a whole site.
set east_column [expr {$west_column + ceil((16.72 + $gap) / 0.054) * 0.054}]
put_macro [lindex $payload 0] $west_column 0 R0
put_macro [lindex $payload 1] $west_column [expr {84.0 + $gap}] R0
put_macro [lindex $payload 2] $east_column 0 MY
put_macro [lindex $payload 3] $east_column [expr {84.0 + $gap}] MY

# Descriptor ring, on the west payload column, pins west
set ring [macros_of fakeram7_128x64]
if {[llength $ring] != 1} { error "expected 1 ring macro, found [llength $ring]" }
put_macro [lindex $ring 0] $west_column [expr {168.0 + 2 * $gap}] R0
