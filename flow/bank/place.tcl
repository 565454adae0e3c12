source flow/bank/setup.tcl
read_bank global_place
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10

# detailed placement
detailed_placement
optimize_mirroring
utl::redirectStringBegin
check_placement -verbose
set violations [string trim [utl::redirectStringEnd]]
if {$violations ne ""} {
  error "placement is not legal: $violations"
}
estimate_parasitics -placement
connect_supplies

# reports at the slow corner
set report $build/reports/place_timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_design_area >> $report

# flavours
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $report a]
dict for {flavour count} $counts {
  puts $file [format "flavour %s: %d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
close $file

write_db $build/place.odb
