# Global placement: slice hops and the layout tool's own settings

# Each chain hops from one slice's pins to its neighbour's across a 10 um channel with
# no rows, so a repeater there lands in a row channel 100 um or more away and adds a
# detour to every hop. These nets are left as wired.
set hops {}
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getBTerms]] > 0} continue
  set terms [$net getITerms]
  if {[llength $terms] < 2} continue
  set slice_only 1
  foreach term $terms {
    if {![[[$term getInst] getMaster] isBlock]} {
      set slice_only 0
      break
    }
  }
  if {$slice_only} {
    lappend hops [$net getName]
  }
}
set_dont_touch [get_nets $hops]
puts "slice hops kept as wired: [llength $hops] nets"

if {[info exists ::env(TOP_PLACE_SETTINGS_TCL)]} {
  source $::env(TOP_PLACE_SETTINGS_TCL)
}
