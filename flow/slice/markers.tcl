# Router markers, read from the router's report and compared with the
# database. Sourced by flow/slice/route.tcl after flow/slice/setup.tcl.

# Each marker's box and layer, and the signal nets among its sources:
# {layer x0 y0 x1 y1 {net ...}} in database units, one a marker.
proc read_markers {text} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set markers {}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $text] {
    set nets {}
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "net $name of a marker not found"
      }
      if {[$net getSigType] in {POWER GROUND}} continue
      lappend nets $name
    }
    lappend markers [list $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $units)}}] $nets]
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if {[llength $markers] != $count} {
    error "read [llength $markers] boxes for $count markers"
  }
  return $markers
}

# Whether a wire or via of one of the nets touches the box on the layer. A
# via counts on both its layers with its whole outline, which can only
# keep more markers than its layer's own shape would.
proc marker_in_database {layer x0 y0 x1 y1 nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    while {[$paths getNextPath $path]} {
      set item [odb::dbWirePathShape]
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {$layer ni $layers} continue
        set box [$shape getBox]
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# The markers of the report whose box holds a shape of their signal nets
# in the database, and those whose box holds none. A marker with no signal
# net among its sources counts as in the layout.
proc sort_markers {text} {
  set in_layout {}
  set router_only {}
  set records [regexp -all -inline -line \
      {^\s*violation type:.*\n\s*srcs: .*\n\s*bbox = .*$} $text]
  set markers [read_markers $text]
  if {[llength $records] != [llength $markers]} {
    error "read [llength $records] marker records for [llength $markers] markers"
  }
  foreach record $records marker $markers {
    lassign $marker layer x0 y0 x1 y1 nets
    if {![llength $nets] || [marker_in_database $layer $x0 $y0 $x1 $y1 $nets]} {
      lappend in_layout $record
    } else {
      lappend router_only $record
    }
  }
  return [list $in_layout $router_only]
}

# A blockage for a marker's repair: the marker's box, grown to hold every
# supply shape on its layer that comes within a pitch of it, and then by
# the given number of pitches on every side.
proc marker_blockage {marker pitches} {
  lassign $marker layer x0 y0 x1 y1
  set block [ord::get_db_block]
  set pitch [[[[ord::get_db] getTech] findLayer $layer] getPitch]
  set reach_x0 [expr {$x0 - $pitch}]
  set reach_y0 [expr {$y0 - $pitch}]
  set reach_x1 [expr {$x1 + $pitch}]
  set reach_y1 [expr {$y1 + $pitch}]
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] < $reach_x0 || [$sbox xMin] > $reach_x1 || [$sbox yMax] < $reach_y0 || [$sbox yMin] > $reach_y1} continue
        set boxes {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] origin_x origin_y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
            lappend boxes [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
              [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
          }
        } elseif {[[$sbox getTechLayer] getName] eq $layer} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        foreach box $boxes {
          lassign $box box_x0 box_y0 box_x1 box_y1
          if {$box_x1 < $reach_x0 || $box_x0 > $reach_x1 || $box_y1 < $reach_y0 || $box_y0 > $reach_y1} continue
          set x0 [expr {min($x0, $box_x0)}]
          set y0 [expr {min($y0, $box_y0)}]
          set x1 [expr {max($x1, $box_x1)}]
          set y1 [expr {max($y1, $box_y1)}]
          incr supplies
        }
      }
    }
  }
  set margin [expr {$pitches * $pitch}]
  return [list $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] $supplies]
}
