# ingress north of egress, test pins between them, ring at the south end
set die [[ord::get_db_block] getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [get_ports {ing_*}] \
  -region left:[expr {$middle + 20}]-[expr {$die_height - 2}]
set_io_pin_constraint -pin_names [get_ports {rst_n test_mode scan_*}] \
  -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [get_ports {egr_*}] -region left:30-[expr {$middle - 20}]
set_io_pin_constraint -pin_names [get_ports {ring_*}] -region left:2-30
