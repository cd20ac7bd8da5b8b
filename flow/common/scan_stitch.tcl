# Scan stitch by location into equal chains
# The flops are ordered in a serpentine over bands of 20 rows and cut into
# SLICE_SCAN_CHAINS consecutive segments whose lengths differ by one at most.
# ASAP7 scan flops have QN only, so each chain inverts from flop to flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20 * 0.27 * $dbu)}]
set chains $::env(SLICE_SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] ne "NULL"} continue
  lassign [$inst getLocation] x y
  set row_band [expr {$y / $band}]
  set key [expr {$row_band % 2 ? -$x : $x}]
  lappend flops [list $row_band $key [$inst getName]]
}
set flops [lsort -integer -index 1 $flops]
# lsort is stable, so this keeps the serpentine order inside each band
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} { error "only $count scan flops to stitch" }

# Follows port buffers back from a scan output to the tie cell that holds it
proc constant_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list $sink $net] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list $sink $net] }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set i $first} {$i <= $last} {incr i} {
    set inst [$block findInst [lindex $flops $i 2]]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  lassign [constant_sink [$block findBTerm "scan_out\[$chain\]"]] sink constant
  $sink disconnect
  $sink connect $previous
  if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $constant
  }
  puts "Scan chain $chain: [expr {$last - $first + 1}] flops"
}

estimate_parasitics -placement
