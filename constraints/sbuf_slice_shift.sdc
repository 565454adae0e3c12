# times in ps, loads in fF

# scan clock, on both clock pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# chains shift, resets come straight from the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# row number in the pop field
# Bit 2 of a row's pop bank is the row's own number, so synthesis ties it at
# the launch register, and the banks past the first receive that constant
# through the feed-throughs, which their timing views cannot show.
foreach bank [get_cells -filter "ref_name == sbuf_bank" *] {
  set row [string match {g_row\[1\]*} [get_full_name $bank]]
  foreach pin [get_pins -of_objects $bank] {
    if {[get_property $pin lib_pin_name] eq "wbus_in_pop_bank\[2\]"} {
      set_case_analysis $row $pin
    }
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# every port, as the tester drives and strobes it
# Chain 9 and the ring ports belong to ring_clk, all others to clk.
set core_inputs {}
set ring_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk ring_clk scan_en test_mode}} continue
  if {[string match ring_* $name] || $name eq "scan_in\[9\]"} {
    lappend ring_inputs $port
  } else {
    lappend core_inputs $port
  }
}
set core_outputs {}
set ring_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {[string match ring_* $name] || $name eq "scan_out\[9\]"} {
    lappend ring_outputs $port
  } else {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ring and core crossings
# No chain crosses between the clock pins, and the functional paths that do
# capture nothing while scan_en is high. They keep the bounds of functional
# mode and have no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
