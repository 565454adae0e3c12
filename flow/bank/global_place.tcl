source flow/bank/setup.tcl
read_bank scan
set block [ord::get_db_block]

# The flow leaves scan_en free, so that repair buffers its fan-out and the
# shift paths are timed too. The modes hold it in sign-off.
unset_case_analysis [get_ports scan_en]

# routing layers
# The bank routes on M1 to M6, and M7 and up belong to the slice.
set_routing_layers -signal M2-M6 -clock M4-M6

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# scan chains
# Four chains of the core clock, cut from the placed flip-flops by x into
# equal slabs. Each chain climbs the west half of its slab and comes back
# down the east half, so it starts and ends near the south edge.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each scan port gets a buffer at its pin, as buffer_ports gave the others.
proc port_buffer {name} {
  global block
  set bterm [$block findBTerm $name]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master [string map {[ _ ] ""} $name]_buffer]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [$pin yMax]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[centre $inst] $inst]
  }
}
set chains 4
set flops [lsort -integer -index 0 $flops]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set slab [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $slab] / 2}]
  set up [lsort -integer -increasing -index 1 [lrange $slab 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $slab $half end]]
  set order [lmap entry [concat $up $down] { lindex $entry 2 }]

  set buffer [port_buffer scan_in\[$chain\]]
  [$buffer findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous [odb::dbNet_create $block [$buffer getName]_chain]
  [$buffer findITerm Y] connect $previous
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  set buffer [port_buffer scan_out\[$chain\]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [[$block findBTerm scan_out\[$chain\]] getNet]
  puts "chain $chain: [llength $order] flip-flops"
}

# checks
connect_supplies
estimate_parasitics -placement
check_constraints $build/reports/global_place_check_setup.txt
report_tns
report_wns

write_db $build/global_place.odb
