source flow/bank/setup.tcl
set corner $::env(BANK_VIEW_CORNER)
set source $::env(BANK_VIEW_SOURCE)

# Stages up to placement have ideal clocks, and any later one a built tree,
# which makes the SDC measure its port delays from the mean clock arrival.
set ::clock_tree_built [expr {$source ni {floorplan pdn scan global_place place}}]
set ::bank_views 1
read_bank $source
if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sbuf_bank_$corner -cell_name sbuf_bank $build/sbuf_bank_$corner.lib
