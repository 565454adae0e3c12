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

# flavour swaps alone
# Every wire of the routed database is kept, so a change of flavour, which
# keeps the cell's footprint and pins, is the only repair here. The failing
# paths' registers are swapped too.
source flow/slice/slvt.tcl
slvt_rounds 5
write_timing_report 5_3_swap

write_db $build/5_3_swap.odb
