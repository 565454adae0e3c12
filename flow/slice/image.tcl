source flow/slice/setup.tcl
read_db $build/3_place.odb

# save_image writes nothing in a batch session, so the picture is drawn as SVG
# and converted by the make rule.
set block [ord::get_db_block]
set die [$block getDieArea]
set scale 2.0
set width [expr {$scale * [ord::dbu_to_microns [$die xMax]]}]
set height [expr {$scale * [ord::dbu_to_microns [$die yMax]]}]

proc rect {box colour} {
  global scale height
  set x [expr {$scale * [ord::dbu_to_microns [$box xMin]]}]
  set y [expr {$height - $scale * [ord::dbu_to_microns [$box yMax]]}]
  set w [expr {max(0.5, $scale * [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]])}]
  set h [expr {max(0.5, $scale * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]])}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} $x $y $w $h $colour]
}

set svg [open $build/reports/place.svg w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%.0f" height="%.0f">} $width [expr {$height + 24}]]
puts $svg [format {<rect width="%.0f" height="%.0f" fill="white"/>} $width [expr {$height + 24}]]
puts $svg [format {<rect width="%.0f" height="%.0f" fill="none" stroke="black"/>} $width $height]

# banks, with their numbers from the straps
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $svg [rect $box "#d0d0d0"]
  set x [expr {$scale * [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {$height - $scale * [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  puts $svg [format {<text x="%.0f" y="%.0f" font-size="16" text-anchor="middle">bank %d, %s</text>} \
    $x $y [bank_number $inst] [$inst getOrient]]
}

# cells by kind
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  switch -regexp -- $name {
    {^TAPCELL} { set colour "#b0b0b0" }
    {^SDF} { set colour "#1f5fbf" }
    {^ICG} { set colour "#9020a0" }
    {^TIE} { set colour "#d02020" }
    {^(BUF|HB)} { set colour "#e08000" }
    {_ASAP7_} { set colour "#20a040" }
    default { continue }
  }
  puts $svg [rect [$inst getBBox] $colour]
}

# pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $svg [rect $box [expr {[$bterm getName] in {clk ring_clk} ? "#d02020" : "black"}]]
    }
  }
}

set legend {flip-flops #1f5fbf "clock gates" #9020a0 buffers #e08000 ties #d02020 logic #20a040 taps #b0b0b0}
set x 10
foreach {label colour} $legend {
  puts $svg [format {<rect x="%d" y="%.0f" width="10" height="10" fill="%s"/>} $x [expr {$height + 7}] $colour]
  puts $svg [format {<text x="%d" y="%.0f" font-size="12">%s</text>} [expr {$x + 14}] [expr {$height + 16}] $label]
  incr x 110
}
puts $svg "</svg>"
close $svg
