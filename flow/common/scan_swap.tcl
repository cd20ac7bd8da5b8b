# Scan swap: every DFFHQN and DFFLQN becomes its SDFH or SDFL twin
# OpenROAD's scan_replace fails on ASAP7, so the flops are replaced through
# odb. The instance keeps its name, D, CLK and QN; SE goes to scan_en, and SI
# stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} continue
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} { incr left }
}
puts "Scan swap: $swapped flops replaced, $left flops without a scan twin"
if {$left > 0} { error "$left flops have no scan twin" }
