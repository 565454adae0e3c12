# standard cells by kind and flavour, from a list of master names
proc count_cells {masters} {
  set counts [dict create total 0 flops 0 gates 0 buffers 0 ties 0 taps 0 L 0 R 0 SL 0]
  foreach name $masters {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} continue
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    dict incr counts $flavour
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    } elseif {[string match ICG* $name]} {
      dict incr counts gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[string match TIE* $name]} {
      dict incr counts ties
    }
  }
  set total [dict get $counts total]
  puts [format "cells %d: %d flip-flops, %d clock gates, %d buffers, %d ties; %d taps and end caps" \
    $total [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
    [dict get $counts ties] [dict get $counts taps]]
  foreach flavour {L R SL} {
    puts [format "  %-2s %6d  %5.1f%%" $flavour [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
  }
  return $counts
}

# standalone, on the synthesised netlist
if {[info exists ::env(SLICE_NETLIST)]} {
  set file [open $::env(SLICE_NETLIST)]
  set masters [regexp -all -inline -line {^\s*\w+_ASAP7_75t_(?:SL|L|R)\M} [read $file]]
  close $file
  count_cells [lmap master $masters { string trim $master }]
}

# signal pins in 5 um tiles of standard cells, by each cell's centre
# In the tenth run the detailed router kept its last 154 markers where two
# neighbouring tiles held 629 and 635 pins (runs/sbuf_slice_route.rst); most
# of the column's tiles held 300 to 450.
proc report_pin_density {limit} {
  set tile [ord::microns_to_dbu 5.0]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $tile * 5}] [expr {([$box yMin] + [$box yMax]) / 2 / $tile * 5}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      dict incr counts $key
    }
  }
  set over [dict filter $counts script {key count} { expr {$count > $limit} }]
  puts [format "signal pins in 5 um tiles: most %d; %d tiles over %d:%s" \
    [tcl::mathfunc::max 0 {*}[dict values $counts]] [dict size $over] $limit \
    [join [lmap {key count} [lsort -stride 2 -index 1 -integer -decreasing $over] { format " %s um %d" [join $key ,] $count }] ""]]
}
