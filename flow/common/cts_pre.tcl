# Before the clock tree

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5
# (19 ohm/um), and the estimate decides how far the builder drives.
set_wire_rc -clock -layer M5

# Root clock gate at the clock pin
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setLocation $pin_x [expr {$pin_y + 2 * 270}]
    puts "Root clock gate [$inst getName] at the clock pin"
  }
}
detailed_placement

# Macro clock pins off the tree
# The builder would give the macros a tree of their own, clocked well ahead
# of the registers; they need 50 ps of hold, so their pins are hung on the
# register tree after it is built.
set ::slice_macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::slice_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Macro clock pins taken off: [llength $::slice_macro_clocks]"
