source flow/slice/setup.tcl
set ::clock_tree_built 1
read_slice 5_2_route
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# extracted parasitics of the routed slice (flow/slice/eco_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
read_constraints
unset_case_analysis [get_ports scan_en]
write_timing_report 5_3_swap_extracted
elapsed "extracted timing" 1

# bank clock taps
# The banks' clock pins arrive up to about 10 ps apart between positions, in
# an order that extraction changes: on the eleventh run's global-route
# estimate position 0 came latest (361.3, 355.2, 351.6 and 351.3 ps at SS,
# and `make own-clock-tree` read 101.5 ps of skew over both levels), on its
# extracted layout position 2 (317.9, 318.6, 324.8 and 322.9 ps). A delay
# buffer, about 21 ps, is too coarse for that. A tap buffer moved from SLVT
# to LVT keeps its footprint and wires and arrives about 10 ps later at SS,
# so each tap whose banks' pins arrive more than half that before the latest
# bank's is moved here, on the extracted layout, unless hold then fails.
source flow/slice/clock.tcl
proc bank_tap_arrivals {} {
  ::clock_arrival::measure clk
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sbuf_bank"} continue
    set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set arrival [dict get [pin_arrival [$inst getName]/clk] slow]
    if {![dict exists $found [$tap getName]] || $arrival > [dict get $found [$tap getName]]} {
      dict set found [$tap getName] $arrival
    }
  }
  return $found
}
set arrivals [bank_tap_arrivals]
if {[dict size $arrivals] != 4} {
  error "found [dict size $arrivals] bank clock taps, not four"
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set hold_before [sta::worst_slack -min]
set moved {}
dict for {tap arrival} $arrivals {
  set inst [[ord::get_db_block] findInst $tap]
  puts [format "bank clock tap %s: pins at %.1f ps, %.1f ps before the latest" $tap $arrival [expr {$latest - $arrival}]]
  if {$latest - $arrival <= 5.0} continue
  if {![regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} slower]} continue
  lappend moved $inst [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $slower]
}
set hold_after [sta::worst_slack -min]
if {[llength $moved] && $hold_after < 0 && $hold_after < $hold_before} {
  foreach {inst master} $moved {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts [format "bank clock taps left as built: hold %.1f ps after the move" $hold_after]
} else {
  dict for {tap arrival} [bank_tap_arrivals] {
    puts [format "bank clock tap %s: pins at %.1f ps" $tap $arrival]
  }
  puts [format "bank clock taps moved to LVT: %d, hold %.1f ps before and %.1f ps after" \
    [expr {[llength $moved] / 2}] $hold_before $hold_after]
}
elapsed "bank clock taps" 1

# flavour swaps alone
# Every wire of the routed database is kept, so a change of flavour, which
# keeps the cell's footprint and pins, is the only repair here. The failing
# paths' registers are swapped too.
source flow/slice/slvt.tcl
slvt_rounds 5
write_timing_report 5_3_swap
set file [open $build/reports/5_3_swap_clock.txt w]
clock_report $file
close $file

write_db $build/5_3_swap.odb
