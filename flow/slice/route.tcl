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

source flow/slice/markers.tcl

# A marker that the router's passes keep is repaired by routing its nets
# again around a blockage on its layer. Runs 7 and 9 kept M3 shorts against
# the edge of a VDD via stack's M3 pad when the blockage covered only the
# marker's own box, so the blockage holds the whole supply shapes near the
# marker and a pitch of space, and three pitches if markers remain. The
# blockages are removed after routing, so the power shapes are unchanged.
set report $build/reports/5_2_route_drc.rpt
set tech [[ord::get_db] getTech]
foreach pitches {1 3} {
  set markers [read_markers [router_markers $report]]
  puts "router markers before a repair with $pitches pitch blockages: [llength $markers]"
  if {[llength $markers] == 0} break
  set nets [lsort -unique [concat {*}[lmap marker $markers { lindex $marker 5 }]]]
  if {[llength $nets] == 0} {
    error "no signal net among the markers' sources"
  }
  puts "nets routed again: [join $nets]"
  set blockages {}
  foreach marker $markers {
    lassign [marker_blockage $marker $pitches] layer x0 y0 x1 y1 supplies
    puts [format "blockage on %s: %.3f %.3f %.3f %.3f um, %d supply shapes" $layer \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $supplies]
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report -output_maze $build/logs/route_maze.log \
    -droute_end_iter 25 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  elapsed "marker repair"
}

# Markers that the database does not hold
# Slice run 7's repair routed both nets of its two markers (M3 shorts to
# the M3 pads of VDD via stacks) away from the markers' boxes, and the
# router still reported both markers, at the same boxes and with the same
# nets, through its 25 passes. A marker whose box holds no wire or via of
# its signal nets in the database is therefore listed in its own report
# and left to sign-off's checks of the GDS; every other marker stops the
# stage as before.
lassign [sort_markers [router_markers $report]] in_layout router_only
set file [open $build/reports/5_2_route_router_only.rpt w]
puts -nonewline $file [join [lmap record $router_only { string cat $record "\n" }] ""]
close $file
puts "router markers with no shape of their nets in the database: [llength $router_only]"
set layout_report $build/reports/5_2_route_drc_layout.rpt
set file [open $layout_report w]
puts -nonewline $file [join [lmap record $in_layout { string cat $record "\n" }] ""]
close $file
check_routed 5_2_route $layout_report
connect_supplies
write_db $build/5_2_route.odb
