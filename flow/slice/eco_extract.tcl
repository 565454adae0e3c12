source flow/slice/setup.tcl
read_db $build/5_2_route.odb

# extracted parasitics of the routed slice, for the repair stage
# Extraction drops the router's patches from the database in memory, so
# this session writes only the SPEF, and the repair stage reads the routed
# database afresh beside it. M8 and M9 take the extraction rules'
# resistance, as in the final stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
