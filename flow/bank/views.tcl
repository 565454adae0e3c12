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

# clock arrivals
# The slice balances its trunk to these, midway between the early and the
# late arrival of each clock pin.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  set kind [expr {[$master isBlock] ? "macros" : [string match ICG* [$master getName]] ? "gates" : "flip-flops"}]
  dict lappend arrivals $kind [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set file [open $build/reports/clock_arrival_$corner.txt w]
set all {}
dict for {kind values} $arrivals {
  puts $file [format "%-10s %5d pins, earliest %6.1f ps, mean %6.1f ps, latest %6.1f ps" $kind [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  if {$kind ne "gates"} { lappend all {*}$values }
}
puts $file [format "skew over flip-flops and macros %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
close $file
