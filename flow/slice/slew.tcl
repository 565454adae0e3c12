source flow/slice/setup.tcl
set ::clock_tree_built 1
read_slice 5_3_swap
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set_slice_routing_layers

# slew repair on the extracted layout
# The eleventh run met setup and hold at sign-off after the swap stage, but
# 371 pins at SS, 8 at TT and 25 at FF were over the 320 ps slew limit
# (worst 416.5 ps at g_row[1].u_launch.east_wr_data[303]/D): long nets of
# the row registers, the capture registers' scan links from QN to the next
# SI and gates on the buses' paths, which the estimate at global route read
# as within the limit. The swap stage keeps every wire (and the extraction
# of 5_2_route.spef still holds for it), so the design repair runs on those
# values. The new guides come from an incremental global route; then every
# signal and clock net loses its wires and is routed again from its guides
# (below).
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
read_constraints
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $build/reports/5_4_slew_before.rpt
set file [open $build/reports/5_4_slew_before.rpt]
puts "slew violations before repair: [regexp -all {VIOLATED} [read $file]]"
close $file
elapsed "extracted timing" 1

source flow/slice/eco_procs.tcl
lassign [cell_snapshot] locations masters
global_route -start_incremental
repair_design -slew_margin 5
elapsed "design repair" 1

# Only new and resized cells may move, so that every other cell keeps its
# wires; a change of flavour alone keeps the cell's layout. With only the 474
# changed nets' wires taken away and the rest kept, the router's first pass
# on the eleventh run had 17,987 violations after a tenth of the die, against
# 10,660 at that point on the route stage's empty layout, and it was stopped
# there; the sixth run's repair stage had kept 9,543 after four passes that
# way. So every signal and clock net loses its wires; from there the
# eleventh run's first pass had 12,878 at a tenth.
reroute_changed_cells 5_4_slew $locations $masters
