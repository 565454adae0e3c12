# scan shift clock on the core clock pin
set clk_period 10000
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

# shift mode
# Every scan flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# port electrical
# The timing views are written without driving cells, because
# write_timing_model would count the clock's driver into every arc.
if {![info exists ::bank_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, held to the same share of the slower period
set functional_inputs [get_ports {rst_n bank_id* scan_en wbus_in_* rbus_in_*}]
set functional_outputs [get_ports {wbus_out_* rbus_out_*}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
