source flow/slice/setup.tcl
read_slice 3_place
source flow/slice/clock.tcl
set block [ord::get_db_block]
set db [ord::get_db]
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire is a stack average of 51 ohm/um. The trunk and
# the trees are routed on M4 to M7, so they are estimated on M5.
set_wire_rc -clock -layer M5

# clock gates
# The gates take the SLVT cell for its shorter enable setup, as in the bank.
set gate_master [$db findMaster ICGx1_ASAP7_75t_SL]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  lappend gated_nets [[$inst findITerm GCLK] getNet]
}

# floorplan by query
set die [$block getDieArea]
set core [$block getCoreArea]
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set banks {}
set bank_east [$die xMin]
set bank_west [$die xMax]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sbuf_bank"} continue
  lappend banks $inst
  set box [$inst getBBox]
  set bank_east [expr {max($bank_east, [$box xMax])}]
  set bank_west [expr {min($bank_west, [$box xMin])}]
  if {[$inst getOrient] eq "MX"} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}
set channel_y [expr {[$core yMin] + (($channel_low + $channel_high) / 2 - [$core yMin]) / $row_height * $row_height}]
set margin_x [expr {($bank_east + [$die xMax]) / 2}]
set top_x [expr {$bank_west - [ord::microns_to_dbu 5.0]}]

# bank clock pins, paired by position from west to east
set pairs [dict create]
foreach inst $banks {
  set box [[$inst findITerm clk] getBBox]
  dict lappend pairs [expr {([$box xMin] + [$box xMax]) / 2}] [$inst findITerm clk]
}
set position_x [lsort -integer [dict keys $pairs]]
foreach x $position_x {
  if {[llength [dict get $pairs $x]] != 2} {
    error "the banks at x [ord::dbu_to_microns $x] um have [llength [dict get $pairs $x]] clock pins, not a pair"
  }
}

# the top's own sinks of clk, flip-flops and clock gates
set port [$block findBTerm clk]
set root [$port getNet]
set flop_pins {}
set gate_pins {}
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} continue
  if {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}

proc clock_buffer {name master x y input} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

# A run of trunk buffers at most 80 um apart from one point to another,
# the last of them named and of the given master. Returns the nets that the
# run's buffers drive, the last one first.
set spacing [ord::microns_to_dbu 80.0]
set trunk_index 0
set feeds [dict create]
proc trunk_run {net from to name master} {
  global spacing trunk_index feeds
  lassign $from x y
  lassign $to end_x end_y
  set length [expr {abs($end_x - $x) + abs($end_y - $y)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set nets {}
  for {set step 1} {$step <= $count} {incr step} {
    set stop_x [expr {$x + ($end_x - $x) * $step / $count}]
    set stop_y [expr {$y + ($end_y - $y) * $step / $count}]
    if {$step < $count} {
      set net [clock_buffer clk_trunk_$trunk_index BUFx12f_ASAP7_75t_SL $stop_x $stop_y $net]
      incr trunk_index
    } else {
      dict set feeds $name $net
      set net [clock_buffer $name $master $stop_x $stop_y $net]
    }
    set nets [linsert $nets 0 $net]
  }
  return $nets
}

# trunk
# From the corner pin down the east margin and west along the central
# channel to the root, halfway between the outer pairs of banks. From there
# it splits in two at each branch point, halfway between the outer pairs
# that the branch serves, down to a tap between the two banks of each pair,
# so every bank tap is the same run of buffers and wire from the pin. The
# column's tap hangs on the westmost branch point.
set pin_box [$port getBBox]
set first [list $margin_x [expr {[$pin_box yMin] - 2 * $row_height}]]
set entry [clock_buffer clk_entry BUFx12f_ASAP7_75t_SL {*}$first $root]
set corner [lindex [trunk_run $entry $first [list $margin_x $channel_y] clk_corner BUFx12f_ASAP7_75t_SL] 0]
set branches {}
proc branch {net x xs} {
  global channel_y position_x branches
  if {[llength $xs] == 1} {
    set position [lsearch $position_x [lindex $xs 0]]
    return [trunk_run $net [list $x $channel_y] [list [lindex $xs 0] $channel_y] clk_tap_$position BUFx8_ASAP7_75t_SL]
  }
  set branch_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set net [lindex [trunk_run $net [list $x $channel_y] [list $branch_x $channel_y] \
    clk_branch_[llength $branches] BUFx12f_ASAP7_75t_SL] 0]
  lappend branches [list $branch_x $net]
  set half [expr {[llength $xs] / 2}]
  branch $net $branch_x [lrange $xs 0 $half-1]
  branch $net $branch_x [lrange $xs $half end]
}
branch $corner $margin_x $position_x
lassign [lindex [lsort -integer -index 0 $branches] 0] branch_x branch_net

# bank reset registers
# Each bank's reset register sits in the channel beside its bank, up to
# 540 um east of the column. They hang on a tap beside their pair of banks,
# since a tree that also reached them from the column spread the top's
# registers over 129 ps at SS.
set column_pins {}
set reset_pins [dict create]
foreach iterm $flop_pins {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $bank_west} {
    lappend column_pins $iterm
    continue
  }
  set nearest [lindex [lsort -integer -index 1 [lmap position_x_value $position_x {
    list $position_x_value [expr {abs($position_x_value - $x)}]
  }]] 0 0]
  dict lappend reset_pins [lsearch $position_x $nearest] $iterm
}

set top_nets [trunk_run $branch_net [list $branch_x $channel_y] [list $top_x $channel_y] clk_tap_top BUFx16f_ASAP7_75t_SL]
set top_tap [lindex $top_nets 0]
foreach iterm $column_pins {
  $iterm disconnect
  $iterm connect $top_tap
}
puts "clock trunk: $trunk_index buffers, [llength $branches] branch points and [expr {[llength $position_x] + 1}] taps"

# clock gates
# Each gate hangs on a tap of its own beside the column's tap, so that each
# branch is balanced against the free flip-flops. On one shared tap the
# ingress gate's large branch came out about 80 ps after the column's mean,
# and hold repair put some 4,300 buffers on the ingress inputs.
set gate_taps [dict create]
set gate_nets {}
foreach iterm $gate_pins {
  set tap clk_tap_gate_[dict size $gate_taps]
  set net [clock_buffer $tap BUFx8_ASAP7_75t_SL $top_x \
    [expr {$channel_y + (1 + [dict size $gate_taps]) * $row_height}] [dict get $feeds clk_tap_top]]
  dict set feeds $tap [dict get $feeds clk_tap_top]
  dict set gate_taps $tap [[$iterm getInst] getName]
  lappend gate_nets $net
  $iterm disconnect
  $iterm connect $net
}

# bank taps
set position 0
foreach x $position_x {
  set net [[[$block findInst clk_tap_$position] findITerm Y] getNet]
  foreach iterm [dict get $pairs $x] {
    $iterm disconnect
    $iterm connect $net
  }
  incr position
}

set reset_taps {}
dict for {position pins} $reset_pins {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap clk_tap_reset_$position
  set net [clock_buffer $tap BUFx4_ASAP7_75t_SL [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] \
    [dict get $feeds clk_tap_$position]]
  dict set feeds $tap [dict get $feeds clk_tap_$position]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
  lappend reset_taps $tap
}

# Delay buffers ahead of a tap, clustered beside it in the channel's rows.
proc set_delay {tap count} {
  global block feeds row_height
  set inst [$block findInst $tap]
  [$inst findITerm A] disconnect
  foreach other [$block getInsts] {
    if {![string match ${tap}_delay_* [$other getName]]} continue
    set net [[$other findITerm Y] getNet]
    odb::dbInst_destroy $other
    odb::dbNet_destroy $net
  }
  lassign [$inst getLocation] x y
  set net [dict get $feeds $tap]
  for {set index 0} {$index < $count} {incr index} {
    set row [expr {($index / 2 % 6 + 2) * ($index % 2 ? 1 : -1)}]
    set column [expr {$x - ($index / 12) * [ord::microns_to_dbu 1.0]}]
    set net [clock_buffer ${tap}_delay_$index BUFx4_ASAP7_75t_SL $column [expr {$y + $row * $row_height}] $net]
  }
  [$inst findITerm A] connect $net
}

# top column and ring trees
# The tap nets are named, so the tree builder keeps the trunk as it stands.
# Each clock gate's branch is named too, or it would get no tree.
set roots [concat [list $top_tap [[$block findBTerm ring_clk] getNet]] $gate_nets $gated_nets]
clock_tree_synthesis -clk_nets [join [lmap net $roots { $net getName }]] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets
detailed_placement
elapsed "clock trees"
connect_supplies

set_propagated_clock [all_clocks]

# balance
# The column's free flip-flops, the gates' branches and the reset registers
# are balanced on their means, with delay buffers ahead of the earlier groups'
# taps. Each pair of banks is then delayed until its latest register, its
# clock pin plus the late clock tree path of its view, meets the column's
# latest register at the slow corner. That puts the bank's mean within about
# 20 ps of the column's and keeps the insertion delay at the column's own.
# The delay of one buffer is measured again after each round.
set column_taps [concat [list clk_tap_top] [dict keys $gate_taps] $reset_taps]
set taps $column_taps
for {set position 0} {$position < [llength $position_x]} {incr position} {
  lappend taps clk_tap_$position
}

# slow arrivals of the top's registers of clk, by the tap above them
proc tap_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found [dict create]
  set taps [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set seen {}
    set result ""
    while {![dict exists $taps [$net getName]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match clk_tap_* [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
        set result [$inst getName]
        break
      }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input CLK
      } elseif {[string match BUF* $master]} {
        set input A
      } else {
        break
      }
      lappend seen [$net getName]
      set net [[$inst findITerm $input] getNet]
    }
    if {[dict exists $taps [$net getName]]} { set result [dict get $taps [$net getName]] }
    foreach name $seen { dict set taps $name $result }
    dict lappend found $result [expr {[dict get $corners slow] * 1e12}]
  }
  return $found
}

proc group_arrivals {} {
  global bank_tree position_x pairs column_taps
  set groups [tap_groups]
  set found [dict create]
  foreach tap $column_taps {
    if {![dict exists $groups $tap]} {
      error "tap $tap drives no register of clk"
    }
    dict set found $tap [mean [dict get $groups $tap]]
  }
  set latest [tcl::mathfunc::max {*}[concat {*}[dict values $groups]]]
  for {set position 0} {$position < [llength $position_x]} {incr position} {
    set pin [lindex [dict get $pairs [lindex $position_x $position]] 0]
    set arrival [dict get [pin_arrival [[$pin getInst] getName]/clk] slow]
    dict set found clk_tap_$position [expr {$arrival + [dict get $bank_tree slow max] - $latest}]
  }
  return $found
}

set delays [dict create]
foreach tap $taps { dict set delays $tap 0 }
set step 20.0
set seen [list $delays]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [group_arrivals]
  if {$round > 0} {
    set moved 0.0
    set added 0
    foreach {tap add} $changed {
      set moved [expr {$moved + abs([dict get $arrivals $tap] - [dict get $previous $tap])}]
      incr added [expr {abs($add)}]
    }
    if {$moved / $added > 2.0} { set step [expr {$moved / $added}] }
  }
  set column [tcl::mathfunc::max {*}[lmap tap $column_taps {
    expr {[dict get $arrivals $tap] - [dict get $delays $tap] * $step}
  }]]
  puts [format "balance round %d: %.1f ps a delay buffer" $round $step]
  set changed {}
  foreach tap $taps {
    set count [dict get $delays $tap]
    set target [expr {$tap in $column_taps ? $column : 0.0}]
    set add [expr {int(round(($target - [dict get $arrivals $tap]) / $step))}]
    puts [format "  %-14s %2d delay buffers, %6.1f ps from the target" $tap $count [expr {[dict get $arrivals $tap] - $target}]]
    if {$count + $add < 0} { set add [expr {-$count}] }
    if {$add == 0} continue
    dict set delays $tap [expr {$count + $add}]
    set_delay $tap [expr {$count + $add}]
    lappend changed $tap $add
  }
  if {![llength $changed]} break
  set previous $arrivals
  detailed_placement

  # A tap a little over half a buffer off swings between two counts, so a
  # return to counts already tried ends the balance.
  if {$delays in $seen} break
  lappend seen $delays
}
elapsed "balance" 1
connect_supplies

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $build/reports/4_cts_clock.txt
set file [open $report w]
clock_report $file
close $file
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
set file [open $report]
puts -nonewline [read $file]
close $file
report_worst_slack -max > $build/reports/4_cts_before_repair.txt
report_tns >> $build/reports/4_cts_before_repair.txt
report_worst_slack -min >> $build/reports/4_cts_before_repair.txt

# repair at both corners
# Once the tree is propagated, one setup pass takes about 6 s here against
# 0.4 s in placement, so setup repair takes the worst tenth of the failing
# endpoints, five passes each. Hold repair runs to the end.
repair_design
elapsed "design repair" 1
repair_timing -setup -repair_tns 10 -max_passes 5
elapsed "setup repair" 1
repair_hold
elapsed "hold repair" 1

# detailed placement
detailed_placement
optimize_mirroring
check_legal
connect_supplies
estimate_parasitics -placement
check_constraints $build/reports/4_cts_check_setup.txt

# reports
write_timing_report 4_cts

write_db $build/4_cts.odb
