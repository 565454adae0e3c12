# core clock
set clk_period 1000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the margin.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# functional mode
# Scan shift is off in this mode and is timed in the shift mode's own SDC.
set_case_analysis 0 [get_ports scan_en]

# port electrical
# The timing views are written without driving cells, because
# write_timing_model would count the clock's driver into every arc.
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# eastbound bus
set_input_delay {*}$outside -max 660 [get_ports wbus_in_*]
set_input_delay {*}$outside -min 0 [get_ports wbus_in_*]
set_output_delay {*}$outside -max 140 [get_ports wbus_out_*]
set_output_delay {*}$outside -min 0 [get_ports wbus_out_*]

# westbound bus
set_input_delay {*}$outside -max 680 [get_ports rbus_in_*]
set_input_delay {*}$outside -min 0 [get_ports rbus_in_*]
set_output_delay {*}$outside -max 660 [get_ports rbus_out_*]
set_output_delay {*}$outside -min 0 [get_ports rbus_out_*]

# The westbound feed-through is timed as in the westmost bank, where
# rbus_in arrives last and rbus_out leaves with 120 ps to the slice's
# capture register. rbus_out's own delay is the eastmost bank's, for the
# return registers, and OpenSTA subtracts it from this bound, so the bound
# is one period plus the difference. Once the tree is built, the input
# delay counts from the registers' mean clock arrival and the bound from
# the bare clock edge, so the bound takes that arrival as well. A session
# with both corners loaded uses the slow one's, since setup binds there.
if {[catch {mean_clock_arrival clk} arrival]} {
  set arrival [mean_clock_arrival clk slow]
}
set_max_delay [expr {$clk_period + 660 - 120 + $arrival}] -from [get_ports rbus_in_*] -to [get_ports rbus_out_*]

# reset, strap and test
set_input_delay {*}$outside -max 350 [get_ports {rst_n bank_id* scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bank_id* scan_en scan_in*}]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
