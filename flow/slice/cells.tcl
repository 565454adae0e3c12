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
