source flow/slice/setup.tcl
set ::clock_tree_built 1
# the repair stage's database, or the routed one (SLICE_FINAL_FROM in flow/slice.mk)
read_slice $::env(SLICE_FINAL_DB)
source flow/slice/cells.tcl
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
count_cells [lmap inst [$block getInsts] { [$inst getMaster] getName }]

# fill
# Plain fillers only, since decap cells placed after routing can break
# the spacing to wires on M1. Each flavour needs its own, to continue the
# implant of its neighbours.
filler_placement [concat {*}[lmap flavour $flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
check_legal
connect_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted parasitics, read once for each corner
# The platform leaves M8 and M9 without resistance, which stops any drop
# analysis in this session, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints
unset_case_analysis [get_ports scan_en]

# clock tree
source flow/slice/clock.tcl
set report $build/reports/6_final_clock.txt
set file [open $report w]
clock_report $file
close $file
clock_report stdout
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report

# reports
write_timing_report 6_final
