source flow/slice/setup.tcl
read_db $build/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# every flip-flop becomes its scan twin
# SDFH has more pins than DFFHQN, so swapMaster refuses it. Each flop is
# rebuilt under its own name, and SI stays open until the chains are stitched
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp {^(SDF|ICG)} [$master getName]]} continue
  if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(SL|L|R)$} [$master getName] -> edge drive flavour]} {
    error "[$inst getName] is a [$master getName], which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flip-flops for scan flip-flops"

global_connect

write_db $build/2_3_scan.odb
