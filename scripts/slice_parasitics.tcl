# usage: SLICE_DB=3_place.odb SLICE_OUT=dir SLICE_BANK_LIB=sbuf_bank_slow.lib
#   openroad -exit -no_init -no_splash scripts/slice_parasitics.tcl
# Writes the netlist of a slice database that is not routed yet, and its
# parasitics as estimated from placement, for flat timing before the route.

proc fail {message} {
  puts "slice parasitics: FAIL, $message"
  exit 1
}

foreach name {SLICE_DB SLICE_OUT SLICE_BANK_LIB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set source $::env(SLICE_DB)
set out $::env(SLICE_OUT)

foreach file [list $source $::env(SLICE_BANK_LIB)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
file mkdir $out
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# The estimate needs only a timing graph, so the slow corner serves.
source $platform/liberty_suppressions.tcl
foreach flavour {L R SL} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
read_liberty $::env(SLICE_BANK_LIB)
read_db $source

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  fail "$source is routed, so its extracted SPEF must be used instead of an estimate"
}

# Clock wires are estimated on M5, as in the flow's stages, since the
# platform's stack average of 51 ohm/um reads the slice's clock 120 to
# 170 ps later.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/sbuf_slice.spef
write_verilog $out/sbuf_slice.v
puts "slice parasitics: wrote $out/sbuf_slice.v and $out/sbuf_slice.spef, estimated from the placement of $source"
