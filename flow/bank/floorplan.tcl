source flow/bank/setup.tcl

read_verilog $build/synth.v
link_design sbuf_bank
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {microns} { return [ord::microns_to_dbu $microns] }

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# outline
# The core is square and holds the synthesized cells, the scan flip-flops'
# extra width, one buffer at each port and the macros at 48%. Taps, repair
# and the clock tree come on top.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^DFFHQN(x[0-9])_(.*)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFH${drive}_$flavour]
    set scan_growth [expr {$scan_growth + [area_of $scan_master] - [area_of $master]}]
  }
}
set port_buffers [expr {[llength [$block getBTerms]] * [area_of [$db findMaster BUFx2_ASAP7_75t_L]]}]
set target_utilization 0.48
set core_area [expr {($cell_area + $scan_growth + $port_buffers + $macro_area) / $target_utilization}]

set site_width 0.054
set row_height 0.27
set core_width [expr {ceil(sqrt($core_area) / $site_width) * $site_width}]
set core_height [expr {ceil(sqrt($core_area) / $row_height) * $row_height}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cells %.1f um2, scan growth %.1f, port buffers %.1f, macros %.1f" \
  $cell_area $scan_growth $port_buffers $macro_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# data array along the north edge
# From west to east: the lone macro with its pins facing the west channel,
# where the capture and return registers sit, then two pairs whose pin
# edges face a shared channel. The east channel holds the buffers of the
# east pins, which run across the macro row on M6.
set rams [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set ram_width 16.72
set ram_height 84.0
set back_gap 2.16
set pin_channel 14.04
set east_channel 10.8

# place_macro puts the M4 pins on track, which moves a macro origin to the
# 48 nm grid, so the top row is rounded down to stay inside the core.
set track_pitch 0.048
set ram_bottom [expr {floor(($core_top - $ram_height) / $track_pitch) * $track_pitch}]

set x [expr {$core_right - $east_channel - $ram_width}]
set slots {}
foreach orientation {R0 MY R0 MY} gap [list $pin_channel $back_gap $pin_channel $back_gap] {
  set slots [linsert $slots 0 [list $x $orientation]]
  set x [expr {$x - $gap - $ram_width}]
}
set slots [linsert $slots 0 [list $x R0]]
set west_channel [expr {$x - $core_left}]
if {$west_channel < 20.0} {
  error "west channel of [format %.2f $west_channel] um is too narrow for the capture and return logic"
}

foreach name $rams slot $slots {
  lassign $slot x orientation
  place_macro -macro_name $name -location [list $x $ram_bottom] -orientation $orientation
}

# register files along the south edge, east of the clock pin
# Both face west, and the channel between them leaves room for the
# second one's pin buffers.
set files [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
}]]
set file_width 8.36
set file_channel 12.96
set x [expr {($core_left + $core_right) / 2 + $file_channel}]
foreach name $files {
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $file_width + $file_channel}]
}

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# macro legality
# Every macro must lie inside the core, on the manufacturing grid, and
# clear of every other macro.
set grid [[$db getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# channel keep-outs
# A gap between two macros, or between a macro and the core edge, that is
# narrower than the pin-access width gets a placement blockage, because
# cells there would only block the macro pins.
set pin_access 10.0
set edges [list \
  [list [$core xMin] [$core yMin] [$core xMin] [$core yMax] edge] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax] edge] \
  [list [$core xMin] [$core yMin] [$core xMax] [$core yMin] edge] \
  [list [$core xMin] [$core yMax] [$core xMax] [$core yMax] edge]]
set obstacles $edges
foreach inst $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
foreach first $obstacles {
  lassign $first left bottom right top name
  foreach second $obstacles {
    lassign $second other_left other_bottom other_right other_top other_name
    if {$name eq "edge" && $other_name eq "edge"} continue
    set overlap_x [expr {min($right, $other_right) - max($left, $other_left)}]
    set overlap_y [expr {min($top, $other_top) - max($bottom, $other_bottom)}]
    set gap_x [expr {$other_left - $right}]
    set gap_y [expr {$other_bottom - $top}]
    if {$gap_x > 0 && $gap_x < [dbu $pin_access] && $overlap_y > 0} {
      set region [list $right [expr {max($bottom, $other_bottom)}] $other_left [expr {min($top, $other_top)}]]
    } elseif {$gap_y > 0 && $gap_y < [dbu $pin_access] && $overlap_x > 0} {
      set region [list [expr {max($left, $other_left)}] $top [expr {min($right, $other_right)}] $other_bottom]
    } else {
      continue
    }
    set region [lmap value $region { microns $value }]
    puts "keep-out [format {%.2f %.2f %.2f %.2f} {*}$region] between $name and $other_name"
    create_blockage -region $region
  }
}

# halos and taps
# Rows stop 2 um short of every macro, which keeps cells off the macro
# edges and gives the straps room to drop onto the macro pins.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $build/floorplan.odb
