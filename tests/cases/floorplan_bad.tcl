# Deliberately bad floorplan: check_floorplan.tcl must fail on it.
# It turns the second data macro so that its pins face the back gap, moves
# an east pin off its west partner's height and cuts a scan chain in two.
set block [ord::get_db_block]

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [list [[$inst getBBox] xMin] $inst]
  }
}
set macro [lindex [lsort -integer -index 0 $rams] 1 1]
$macro setPlacementStatus PLACED
$macro setOrient R0

place_pin -pin_name wbus_out_wr_valid -layer M6 -location {150.35 20.0} -pin_size {0.3 0.032}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    $scan_input disconnect
    break
  }
}
