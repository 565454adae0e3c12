source flow/slice/setup.tcl
source flow/slice/cells.tcl
set ::clock_tree_built 1
read_slice 4_cts
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]

set_slice_routing_layers

# Wire capacitance of the signal layers, for the estimate on the global
# routes. The platform's values (setRC.tcl, read with the constraints) came
# from smaller designs. On slice run 6, 360 sampled signal nets (every 150th
# with 2 to 40 pins) were estimated on its global routes and read again from
# the extracted SPEF of its detailed routes; a least-squares fit of their
# extracted wire capacitance to their routed length on each layer gave
# these values in fF/um, against the platform's 0.185, 0.154, 0.189, 0.172,
# 0.176 and 0.147. The routed and guided lengths agreed (the fit of the
# estimates to the routed lengths returned the platform's values within
# 0.04 on M3 and 0.01 on the others), so the upper layers' capacitance,
# not detours, made the estimate optimistic on long nets: 30 to 100 um
# nets read 0.214 fF/um extracted against 0.170 estimated, and slice run
# 6's worst path lost 81 ps from the estimate to the extracted layout.
# Resistance keeps the platform's values, restated here, since
# set_layer_rc without -resistance sets it to zero.
proc calibrate_layer_capacitance {} {
  foreach {layer resistance capacitance} {
    M2 4.62311E-02 0.147  M3 3.63251E-02 0.166  M4 2.03083E-02 0.193
    M5 1.93005E-02 0.228  M6 1.18619E-02 0.222  M7 1.25311E-02 0.250
  } {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# global route
# Resistance-aware routing keeps the bus runs and the clock trunk on the
# wider upper layers.
pin_access
global_route -resistance_aware -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
elapsed "global route"

# The SDC is read again on the routed estimate, since the port budgets take
# the mean clock arrival as it stands when it is read; it sources the
# platform's layer values, so the calibration follows it.
calibrate_layer_capacitance
estimate_parasitics -global_routing
read_constraints
calibrate_layer_capacitance
unset_case_analysis [get_ports scan_en]

set report $build/reports/5_1_before_repair.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report

# repair on the routed estimate, with setup effort capped as after the tree
repair_design
elapsed "design repair" 1
repair_timing -setup -repair_tns 10 -max_passes 5
elapsed "setup repair" 1
repair_hold
elapsed "hold repair" 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
elapsed "incremental global route" 1

# SLVT on the paths left failing
# The repair above leaves many buffers and every register of the failing
# paths in the first flavours. A change of flavour moves no cell and no
# wire, so it survives routing as it is.
source flow/slice/slvt.tcl
slvt_rounds 5

# A swap through the database leaves the swapped cells' nets marked, which
# stops the next repair (EST-0104) and which only an estimate from the
# placement clears, so that estimate comes first.
estimate_parasitics -placement
estimate_parasitics -global_routing

# second round
# In slice run 8 the legalisation and the incremental global route after
# the repairs cost 25 ps of setup (-11.1 ps after repair, -35.7 ps at the
# stage's end) and 12 ps of hold, which the routed layout kept (-52.7 ps).
# The repairs therefore run once more on the rerouted estimate, and their
# few changes are legalised and routed again in the same way.
repair_timing -setup -repair_tns 10 -max_passes 5
elapsed "second setup repair" 1
repair_hold
elapsed "second hold repair" 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build/reports/5_1_congestion_repair2.rpt
elapsed "second incremental global route"
check_legal
connect_supplies
estimate_parasitics -global_routing

# guides by layer
# The nets between neighbouring banks and between the column and the first
# banks run in the channels, and the clock trunk along the east margin and
# the central channel.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend banks $inst }
}
set kinds [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {![llength $guides]} continue
  set block_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { incr block_pins }
  }
  if {[string match clk_* [$net getName]]} {
    set kind "clock trunk"
  } elseif {$block_pins >= 2} {
    set kind "bank to bank"
  } elseif {$block_pins == 1} {
    set kind "top to bank"
  } else {
    set kind "top"
  }
  foreach guide $guides {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    dict set kinds $kind $layer [expr {[dict exists $kinds $kind $layer] ? [dict get $kinds $kind $layer] + $length : $length}]
  }
}
set file [open $build/reports/5_1_layers.txt w]
dict for {kind lengths} $kinds {
  set total [tcl::mathop::+ {*}[dict values $lengths]]
  puts $file "$kind:"
  foreach layer [lsort [dict keys $lengths]] {
    puts $file [format "  %s %9.0f um of guides (%.1f%%)" $layer \
      [ord::dbu_to_microns [dict get $lengths $layer]] [expr {100.0 * [dict get $lengths $layer] / $total}]]
  }
}
close $file

# reports
report_pin_density 550
source flow/slice/clock.tcl
set file [open $build/reports/5_1_clock.txt w]
clock_report $file
close $file
write_timing_report 5_1_global_route

write_db $build/5_1_global_route.odb
