source flow/slice/setup.tcl
source flow/slice/cells.tcl
read_slice 2_3_scan

# scan_en is left free here, so that its net is buffered and the shift paths
# are timed and repaired with the functional ones.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# crowded bank edges
# The west banks carry about 140 connected pins in each 10 um of their west
# edge along one stretch (160 to 220 um on the north-west bank, mirrored on
# the south one) and about 44 elsewhere, and the row registers move beside
# those pins (below). The third run put other logic there as well, to 77%
# to 83% of cell area in 10 um tiles, and its detailed routing kept all of
# its 6,035 markers after six passes in that box. A partial blockage over
# each such stretch holds global placement to 20% there, and goes before the
# registers move in. It is 15 um deep, which covers the three register
# columns (below) and the channel. At 25 um deep, in the tenth run, the
# stretch's other logic moved west instead, to 76% to 91% of cell area and
# up to 635 signal pins in 5 um tiles 5 to 20 um from the die's west edge,
# while the blocked tiles 25 to 35 um from it held 6% to 32%, and the
# router's last 154 markers stayed in that west box.
set blockage_depth 15.0
set bank_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}] }
}
set band [ord::microns_to_dbu 10.0]
set crowded_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] != $bank_west} continue
  set counts [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box xMin] - $bank_west > [ord::microns_to_dbu 2.0]} continue
    dict incr counts [expr {[$box yMin] / $band}]
  }
  set crowded [lsort -integer [dict keys [dict filter $counts script {key count} { expr {$count >= 100} }]]]
  if {![llength $crowded]} continue
  set y0 [expr {[lindex $crowded 0] * $band}]
  set y1 [expr {([lindex $crowded end] + 1) * $band}]
  lappend crowded_blockages [create_blockage -region [list [ord::dbu_to_microns [expr {$bank_west - [ord::microns_to_dbu $blockage_depth]}]] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $bank_west] [ord::dbu_to_microns $y1]] -max_density 20]
  puts [format "crowded edge of %s: %.1f to %.1f um" [$inst getName] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
if {[llength $crowded_blockages] != 2} {
  error "found [llength $crowded_blockages] crowded bank edges, not one a row"
}

# global placement, pins, global placement
# The die is large for the top's cells, so the bins are set coarser than the
# placer's own choice of half a million.
global_placement -skip_io -density 0.6 -bin_grid_count 256
elapsed "first global placement"
source flow/slice/pins.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks
# The second placement is timing-driven only. The banks cover 86% of the
# die and leave the top M7 alone over them. The placer's congestion
# estimate read 75% to 83% of its tiles overflowing in the third run, whose
# global route found no overflow, so its routability passes answered the
# banks' blockage rather than crowding in the channels. They left the reset
# change's netlist with 25.7% more placement area and the one before it
# with 11.2% (GPL-1014), and placed timing went from -0.71 ps to
# -164.67 ps between the two (runs/sbuf_slice_route.rst).
# Global routing judges congestion from here on, with its layer adjustment.
global_placement -density 0.6 -bin_grid_count 256 -timing_driven
elapsed "timing-driven global placement"
foreach blockage $crowded_blockages {
  odb::dbBlockage_destroy $blockage
}

# row registers
# Each bit of a row's launch and capture registers is moved beside the bank
# pin that it feeds or reads, with the inverters and buffers between them.
# Left where global placement put them, some sat up to 300 um from their
# pins, and their paths into the far banks missed by up to 280 ps once the
# clock tree stood. The registers take turns among three columns, 5, 9 and
# 13 um from the banks, since a single column beside the north row's
# westbound pins left the router's worst crowding of the column there.
set register_columns [lmap offset {5.0 9.0 13.0} { expr {$bank_west - [ord::microns_to_dbu $offset]} }]

# the bank pin reached from a register through single-input cells, and
# the cells on the way
proc bank_pin {inst direction} {
  set chain {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    set inputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { incr inputs }
      if {$direction eq "out" && [$iterm isOutputSignal]} {
        set loads {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} { return {} }
        set next [lindex $loads 0]
      } elseif {$direction eq "in" && [$iterm isInputSignal] && ($depth > 0 || [[$iterm getMTerm] getName] eq "D")} {
        set next [$net getFirstOutput]
      }
    }
    if {$next eq "" || $next eq "NULL" || ($depth > 0 && $inputs != 1)} { return {} }
    set cell [$next getInst]
    if {[[$cell getMaster] isBlock]} { return [list $next $chain] }
    lappend chain $cell
    set inst $cell
  }
  return {}
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "g_row\\\[" $name] != 0 || ![string match SDF* [[$inst getMaster] getName]]} continue
  if {[string first ".u_launch." $name] > 0} {
    set found [bank_pin $inst out]
  } elseif {[string first ".u_capture." $name] > 0} {
    set found [bank_pin $inst in]
  } else {
    continue
  }
  if {![llength $found]} continue
  lassign $found pin chain
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set register_x [lindex $register_columns [expr {$moved % 3}]]
  foreach cell [concat [list $inst] $chain] {
    $cell setLocation $register_x $y
  }
  incr moved
}
puts "row registers moved beside their bank pins: $moved"

# scan chains, stitched by location
# Nine chains take the core flops and one takes the ring flops. The core
# flops go one clock branch at a time (the free clock or a gate's output),
# branches from north to south, and each branch snakes across 5 um strips.
# Neighbours on different branches see the skew between the branches' leaves
# and need hold buffers, so a chain changes branch only where a branch runs
# out. A synchroniser's first stage must have its second stage as its only
# load, so each second stage follows its own first stage in the chain and
# the two never part at a chain's end.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign [center $from] from_x from_y
  lassign [center $to] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

set branches [dict create]
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set clock [get_name [lindex $clocks 0]]
  set entry [concat [list $inst] [center $inst]]
  if {$clock eq "clk"} {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $entry
  } elseif {$clock eq "ring_clk"} {
    lappend ring_flops $entry
  } else {
    error "[$inst getName] has no clock"
  }
}

proc snake {flops} {
  set strip [ord::microns_to_dbu 5.0]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {-$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# The RTL ties the scan outputs low, through a tie cell and maybe a buffer.
# Once the port is taken off, the cells that drove nothing else go too.
proc sweep {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { sweep $input }
  }
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  if {![llength $flops]} {
    error "scan chain $chain has no flops"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  sweep $tied
  $port connect $net

  set changes 0
  set longest 0
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} { incr changes }
    set longest [expr {max($longest, [distance $from $to])}]
  }
  puts [format "scan chain %d: %d flops, %d clock branch changes, longest link %.1f um" \
    $chain [llength $flops] $changes [ord::dbu_to_microns $longest]]
}

# Each branch runs north to south or the other way round, whichever keeps
# the longest link from one branch to the next shortest. With seven branches
# every choice can be tried.
set ranked {}
dict for {net flops} $branches {
  set mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 2 }]] / double([llength $flops])}]
  lappend ranked [list $net $mean]
}
set orders [lmap item [lsort -real -decreasing -index 1 $ranked] { snake [dict get $branches [lindex $item 0]] }]
set best_choice 0
set best_longest inf
for {set choice 0} {$choice < (1 << [llength $orders])} {incr choice} {
  set longest 0
  set previous ""
  set index 0
  foreach order $orders {
    set reversed [expr {($choice >> $index) & 1}]
    set first [lindex $order [expr {$reversed ? "end" : 0}]]
    if {$previous ne ""} { set longest [expr {max($longest, [distance $previous $first])}] }
    set previous [lindex $order [expr {$reversed ? 0 : "end"}]]
    incr index
  }
  if {$longest < $best_longest} {
    set best_longest $longest
    set best_choice $choice
  }
}
set core_order {}
set index 0
foreach order $orders {
  if {($best_choice >> $index) & 1} { set order [lreverse $order] }
  lappend core_order {*}$order
  incr index
}

# Each synchroniser's second stage (NAME.q) is taken out of the order and
# put back directly after its first stage (NAME.first), and the pair is one
# unit when the order is cut into chains. Each domain's count of
# synchronisers is known from the RTL, and any other count stops the stage.
proc sync_units {order expected} {
  set seconds [dict create]
  foreach inst $order {
    if {[regexp {^(.*sync)\.q(\$.*)$} [$inst getName] -> stem suffix]} {
      dict set seconds $stem$suffix $inst
    }
  }
  set units {}
  set paired 0
  foreach inst $order {
    set name [$inst getName]
    if {[regexp {^(.*sync)\.q(\$.*)$} $name]} continue
    if {[regexp {^(.*sync)\.first(\$.*)$} $name -> stem suffix]} {
      if {![dict exists $seconds $stem$suffix]} {
        error "synchroniser first stage $name has no second stage $stem.q$suffix in its chain"
      }
      lappend units [list $inst [dict get $seconds $stem$suffix]]
      dict unset seconds $stem$suffix
      incr paired
    } else {
      lappend units [list $inst]
    }
  }
  if {[dict size $seconds]} {
    error "synchroniser second stages without a first stage: [lmap inst [dict values $seconds] { $inst getName }]"
  }
  if {$paired != $expected} {
    error "$paired synchronisers found in a chain's flops, $expected expected"
  }
  puts "synchronisers kept in pairs: $paired"
  return $units
}

proc cut_chains {units chains} {
  set total [tcl::mathop::+ {*}[lmap unit $units { llength $unit }]]
  set length [expr {($total + $chains - 1) / $chains}]
  set cut {}
  set current {}
  foreach unit $units {
    if {[llength $current] + [llength $unit] > $length && [llength $cut] < $chains - 1} {
      lappend cut $current
      set current {}
    }
    lappend current {*}$unit
  }
  lappend cut $current
  return $cut
}

set core_chains 9
set chain 0
foreach flops [cut_chains [sync_units $core_order 4] $core_chains] {
  stitch $chain $flops
  incr chain
}
if {$chain != $core_chains} {
  error "core flops cut into $chain chains, not $core_chains"
}
stitch 9 [concat {*}[sync_units [snake $ring_flops] 4]]

# port buffers and electrical repair
# The timing-driven placement ends by going back to its best snapshot
# (GPL-0998), which leaves some overflow: in the seventh run a flip-flop
# stayed over a bank, further from a row than the legaliser's default
# window of 500 sites and 100 rows (DPL-0036). The window is given in
# microns: 1500 by 300 spans the die's width and nearly its height (311
# um), and the legaliser still
# puts each cell on the nearest free site (seventh run: no failure, the
# report reads +/- 27777 sites and 1111 rows).
set legal_window {1500 300}
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legal_window
check_placement -verbose
elapsed "port buffers and first repair"

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
elapsed "setup repair" 1
repair_design
detailed_placement -max_displacement $legal_window
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set cells [count_cells [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
set total [dict get $cells total]
if {[dict get $cells SL] > 0.28 * $total} {
  puts "Warning: SLVT is [format %.1f [expr {100.0 * [dict get $cells SL] / $total}]]% of the cells"
}

# utilisation west of the banks, over the rows of the column and west channel
set column_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_edge [expr {min($column_edge, [[$inst getBBox] xMin])}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $column_edge} {
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
  }
}
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$box xMax] > $column_edge} continue
  set used [expr {$used + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
puts [format "west of the banks: %.0f um2 of cells and taps in %.0f um2 of rows, %.1f%%" \
  $used $row_area [expr {100.0 * $used / $row_area}]]

report_pin_density 550
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_drv.rpt
set file [open $build/reports/3_place_drv.rpt]
puts "slew, capacitance and fanout violations: [regexp -all {VIOLATED} [read $file]]"
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/3_place_setup.rpt
foreach group {clk ring_clk} {
  puts "worst paths to $group:"
  report_checks -path_delay max -to [get_clocks $group] -group_path_count 3 -format end
}

write_db $build/3_place.odb
