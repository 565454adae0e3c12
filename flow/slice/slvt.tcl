# SLVT on the failing paths
# Each cell on a path with less than the margin moves to SLVT, which keeps
# its footprint and its wires, so the extracted values still hold. Worst
# paths come first, clock gates and cells with less than 15 ps of hold keep
# their flavour, and the swaps stop where SLVT would pass 25% of the counted
# cells, three points under the specification's 28%. Registers are swapped
# only where asked. Returns the number of cells swapped.
proc slvt_swaps {setup_margin registers} {
  set block [ord::get_db_block]
  set counted 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  set slvt_cap [expr {int(0.25 * $counted)}]
  set db [ord::get_db]
  set swapped 0
  set full 0

  # The paths' pins and their hold slack are read first, since a swap leaves
  # the found paths stale and each later timing query would update them.
  # A launching register is judged at its output, whose hold slack covers
  # the paths it starts, and not at its clock pin.
  set path_pins {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack] {
    lappend path_pins [lmap pin [lrange [[$end path] pins] 1 end] {
      if {[$pin is_top_level_port]} continue
      get_full_name $pin
    }]
  }
  set path_pins [lmap names $path_pins {
    lmap name $names {
      set pin [get_pins $name]
      list [sta::sta_to_db_pin $pin] [get_property $pin slack_min]
    }
  }]

  foreach pins $path_pins {
    foreach entry $pins {
      lassign $entry iterm hold
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential] && !$registers} continue
      if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} fast]} continue
      if {$hold < 15} continue
      set faster [$db findMaster $fast]
      if {$faster eq "NULL"} continue
      if {$slvt >= $slvt_cap} { set full 1; break }
      $inst swapMaster $faster
      incr slvt
      incr swapped
    }
    if {$full} break
  }
  puts [format "cells moved to SLVT: %d, SLVT %.2f%% of %d cells%s" $swapped \
    [expr {100.0 * $slvt / $counted}] $counted [expr {$full ? ", at the cap" : ""}]]
  return $swapped
}

# rounds of swaps, each on the updated timing, until one swaps nothing
proc slvt_rounds {setup_margin} {
  for {set round 1} {$round <= 4} {incr round} {
    set swapped [slvt_swaps $setup_margin 1]
    elapsed "SLVT round $round" 1
    if {$swapped == 0} break
  }
}
