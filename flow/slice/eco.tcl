source flow/slice/setup.tcl
set ::clock_tree_built 1
read_slice 5_2_route
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

# layers as in global routing, which the incremental route below reopens
set_slice_routing_layers

# extracted parasitics of the routed slice (flow/slice/eco_extract.tcl),
# read for each corner. The SDC is read again on them, since the port
# budgets take the mean clock arrival as it stands when it is read.
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_route.spef
}
read_constraints
unset_case_analysis [get_ports scan_en]
write_timing_report 5_3_eco_extracted
elapsed "extracted timing"

# repair on the extracted layout
# Slice run 4 lost 75 ps of setup from the global-route estimate to the
# extracted layout and had 816 pins over the 320 ps slew limit at SS, with
# no stage after detailed routing to mend them. New nets have no extracted
# values and the nets of resized cells are routed again below, so setup is
# repaired with a margin of 5 ps. The swaps and repairs happen inside the
# incremental global route, which routes the nets they change.
source flow/slice/eco_procs.tcl
lassign [cell_snapshot] locations masters
global_route -start_incremental

source flow/slice/slvt.tcl
set setup_margin 5
slvt_swaps $setup_margin 0
write_timing_report 5_3_eco_slvt
elapsed "SLVT swaps" 1

repair_design
elapsed "design repair" 1
# The resizer's buffer removal crashes on extracted parasitics (signal 11
# in its slew estimate, seen on the bank's routed database), so it is left
# out; rebuffering finds no Steiner tree there either, which leaves sizing,
# flavour and pin swaps. Effort is capped as at global route (the worst
# tenth of the failing endpoints, five passes each), where it took 1,323 s
# in the sixth run: a move on the queue manager's paths costs a timing
# update of up to 40 s on this design.
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -max_passes 5 -skip_buffer_removal
elapsed "setup repair" 1
repair_hold
elapsed "hold repair" 1
write_timing_report 5_3_eco_repaired

# legal placement, new guides and detailed routing
# Only new and resized cells may move, so that every other cell keeps its
# wires; a change of flavour alone keeps the cell's layout. The incremental
# global route gives new guides to the nets of new, resized and moved cells.
# With the untouched nets' wires kept, the router's first pass on the sixth
# run found 65,386 violations (22,013 on the empty layout) and its fourth
# 9,543 (285 on the empty layout), so the stage was stopped. Every signal
# and clock net now loses its wires and keeps its guides, which the route
# stage's router took to no marker in nine passes.
reroute_changed_cells 5_3_eco $locations $masters
