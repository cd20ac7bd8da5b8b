# Router's design-rule check and wiring check on a routed database
# Stands in for the kit deck's DRC and for the opens of LVS where the sign-off
# command gives no verdict (the pending list says which). It reads the technology
# LEF's rules, and a hardened block as its abstract.
# Environment: ODB (database), REPORT (violation file), and SHIFT_CELLS = N to
# move N logic cells by one placement site first, the bad input that must fail.
read_db $::env(ODB)
set block [ord::get_db_block]

set shift 0
if {[info exists ::env(SHIFT_CELLS)]} { set shift $::env(SHIFT_CELLS) }
if {$shift > 0} {
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match NAND2x1* [[$inst getMaster] getName]]} continue
    set loc [$inst getLocation]
    $inst setLocation [expr {[lindex $loc 0] + $site}] [lindex $loc 1]
    if {[incr moved] == $shift} break
  }
  puts "moved $moved cells by one site"
}

file delete -force $::env(REPORT)
drt::check_drc -output_file $::env(REPORT)
if {![file exists $::env(REPORT)]} {
  puts "FAIL route checks: no violation report was written"
  exit 1
}
set violations 0
array set kinds {}
set fh [open $::env(REPORT)]
set kind ""
while {[gets $fh line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    incr violations
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    incr kinds([list $kind $layer])
  }
}
close $fh
foreach key [lsort [array names kinds]] {
  puts [format "drc %-28s %-4s %d" [lindex $key 0] [lindex $key 1] $kinds($key)]
}
set wiring [check_wiring]
puts "route checks: $violations rule violations, $wiring wiring faults"
if {$violations > 0 || $wiring > 0} {
  puts "FAIL route checks"
  exit 1
}
puts "PASS route checks"
