source flow/bank/setup.tcl
read_db $build/place.odb
write_def $build/place.def
