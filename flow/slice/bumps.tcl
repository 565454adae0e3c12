source flow/slice/setup.tcl
read_db $build/2_2_pdn.odb

# bump array, 50 um apart on each rail
# VDD bumps sit on a 50 um square grid and VSS bumps in the centres of its
# squares. Each bump feeds the M9 straps of its net under its 16 um pad, at
# the middle and 6 um either side, as the drop analysis' sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set pad 16.0
set first 12.0

set file [open $build/reports/bumps.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} offset {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set points {}
  set bumps 0
  for {set x [expr {$first + $offset}]} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$first + $offset}]} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $pitch}]} {
      incr bumps
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) > $pad / 2} continue
        lappend points [format {["M9", %.3f, %.1f], ["M9", %.3f, %.1f], ["M9", %.3f, %.1f]} \
          $strap [expr {$y - 6}] $strap $y $strap [expr {$y + 6}]]
      }
    }
  }
  puts $file "# $bumps bumps"
  puts $file "sources.$net = \["
  puts $file "  [join $points ",\n  "]"
  puts $file "\]"
  puts "$net: $bumps bumps, [expr {3 * [llength $points]}] source points"
}
close $file
