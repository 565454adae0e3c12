# Placement and wiring steps shared by the stages that change cells on the
# routed slice (eco.tcl, slew.tcl).

# a master's name without its flavour: a change of flavour alone keeps the
# cell's layout
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# each cell's location and master, before the changes
proc cell_snapshot {} {
  set locations [dict create]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [list $locations $masters]
}

# Legal placement in which only new and resized cells may move, so that
# every other cell keeps its wires. Returns the number of new or resized
# cells.
proc place_changed_cells {masters} {
  set block [ord::get_db_block]
  set changed 0
  set statuses [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]
        || [footprint [dict get $masters $name]] ne [footprint [[$inst getMaster] getName]]} {
      incr changed
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_legal
  connect_supplies
  return $changed
}

# the signal nets of new, resized and moved cells
proc changed_nets {locations masters} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]
        && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# every signal and clock net loses its wires and keeps its guides
proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The end of a stage that changed cells inside an incremental global route
# (opened by the caller): new and resized cells are legalised with every
# other cell locked, the incremental route gives their nets new guides, and
# every signal and clock net is then routed again from its guides. Writes
# STAGE.odb, or STAGE_unclean.odb and an error if the router leaves markers.
proc reroute_changed_cells {stage locations masters} {
  global build
  set changed [place_changed_cells $masters]
  set nets [changed_nets $locations $masters]
  puts "cells new or resized: $changed, nets on new, resized or moved cells: [dict size $nets]"
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $build/reports/${stage}_congestion.rpt
  elapsed "incremental global route"

  destroy_signal_wires
  set report $build/reports/${stage}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -output_maze $build/logs/${stage}_maze.log \
    -drc_report_iter_step 5 -droute_end_iter 25 -verbose 1
  elapsed "detailed route"

  check_routed $stage $report
  connect_supplies
  write_db $build/$stage.odb
}
