source flow/slice/setup.tcl
set ::clock_tree_built 1
read_slice 5_1_global_route
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
set_slice_routing_layers

# detailed route, within the layers set above
# The second run left one marker from its sixteenth pass on, each pass taking
# about a minute of the 64, so the router stops after 25 passes and the nets
# of any marker left are routed once more from their guides.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/logs/route_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 25 -verbose 1
elapsed "detailed route"

# the database after the router's passes, kept so that a failing repair
# below can start again from it
write_db $build/5_2_route_passes.odb

# A marker that the router's passes keep, as the second run's was between
# a net's M4 wire and the M4 pad of a power via stack, is repaired by
# routing its nets again with a blockage on the marker's own box and layer,
# which the router must keep clear and space from. The blockages are
# removed after routing, so the power shapes are unchanged.
proc marker_nets_and_boxes {text} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set nets [dict create]
  set boxes {}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $text] {
    set units [$tech getDbUnitsPerMicron]
    lappend boxes [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $units)}}]]
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of a marker not found"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [list $nets $boxes]
}

set text [router_markers $build/reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} $text]
puts "router markers after the router's passes: $markers"
if {$markers > 0} {
  lassign [marker_nets_and_boxes $text] nets boxes
  if {[llength $boxes] != $markers} {
    error "read [llength $boxes] boxes for $markers markers"
  }
  if {[dict size $nets] == 0} {
    error "no signal net among the markers' sources"
  }
  puts "nets routed again: [join [dict keys $nets]]"
  set tech [[ord::get_db] getTech]
  set blockages {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build/reports/5_2_route_drc.rpt -output_maze $build/logs/route_maze.log \
    -droute_end_iter 25 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set markers [regexp -all -line {^\s*violation type:} [router_markers $build/reports/5_2_route_drc.rpt]]
}
check_routed 5_2_route $build/reports/5_2_route_drc.rpt
connect_supplies
write_db $build/5_2_route.odb
