# usage: FLAT_MODE=func FLAT_CORNER=slow FLAT_BANK_NETLIST=final.v FLAT_BANK_SPEF=final.spef
#   FLAT_SLICE_NETLIST=final.v FLAT_SLICE_SPEF=final.spef FLAT_OUT=dir sta -no_init -exit scripts/flat_timing.tcl
# The slow corner judges setup and hold, and the fast corner hold alone.
# FLAT_SDC replaces the mode's SDC, FLAT_EDIT names a Tcl file that is
# sourced after it, and FLAT_SLICE_PARASITICS says where the slice's SPEF
# came from.

proc fail {message} {
  global session
  puts "flat timing $session: FAIL, $message"
  exit 1
}

set session flat
foreach name {FLAT_MODE FLAT_CORNER FLAT_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/sbuf_slice_$mode.sdc"}]
if {$mode ni {func shift} || $flat_corner ni {slow fast}} {
  fail "no session for mode '$mode' at corner '$flat_corner'"
}
set checks [dict get {slow {setup hold} fast hold} $flat_corner]
set session ${mode}_$flat_corner
set started [clock seconds]

proc progress {step} {
  global session started
  puts "flat timing $session: $step, [expr {[clock seconds] - $started}] s"
  flush stdout
}

if {![file exists $sdc]} {
  fail "$sdc is missing"
}
file mkdir $out
source [file join [file dirname [info script]] flat_design.tcl]

# constraints
# The slice's SDC times the banks' insides too, through the hierarchy, and
# its port delays count from the mean arrival over the registers of both
# levels.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
quietly [list read_sdc $sdc]
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EDIT)]} {
  source $::env(FLAT_EDIT)
  append sdc " and $::env(FLAT_EDIT)"
}
puts "constraints: $sdc, clocks propagated"
progress "constraints read"

# crossings of the bank boundary
# A bank pin is reached from the slice, feeds the slice, or carries a bus
# from one bank into the next (wbus_in past the first position, and rbus_in).
proc position {name} {
  regexp {^g_row\[(\d+)\]\.g_bank\[(\d+)\]\.u_bank$} $name -> row place
  return [list $row $place]
}

set from_slice {}
set to_slice {}
set between {}
foreach name $bank_names {
  lassign [position $name] row place
  if {$row eq ""} {
    fail "$name is not named as a bank of a row"
  }
  foreach pin [get_pins -of_objects [get_cells [literal $name]]] {
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$pin_name eq "clk"} continue
    if {$direction eq "input"} {
      if {[string match rbus_in_* $pin_name] || ($place > 0 && [string match wbus_in_* $pin_name])} {
        lappend between $pin
      } else {
        lappend from_slice $pin
      }
    } elseif {$direction eq "output"} {
      if {[string match wbus_out_* $pin_name] || ($place > 0 && [string match rbus_out_* $pin_name])} continue
      lappend to_slice $pin
    }
  }
}
set crossings [dict create "slice to bank" $from_slice "bank to slice" $to_slice "bank to bank" $between]

proc describe {path_end} {
  return [format "%9.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# bus segments
# Each row's buses pass its banks in position order. A segment's slack is
# the worst of the paths through its downstream boundary: the next bank's
# wbus_in pins eastbound, the bank's own rbus_out pins westbound. Its delay,
# on that worst path, runs from where the path enters (or starts in) the
# upstream station to where it enters the downstream one, the capture
# register's data pin last.
proc bus_pins {name prefix} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [literal $name]]] {
    if {[string match ${prefix}* [get_property $pin lib_pin_name]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    fail "$name has no $prefix pins"
  }
  return $found
}

# arrival where the path first enters a bank, or the start or end of the path
proc entry {points bank} {
  if {$bank eq "start"} {
    return [get_property [lindex $points 0] arrival]
  }
  if {$bank eq "end"} {
    return [get_property [lindex $points end] arrival]
  }
  foreach point $points {
    if {[string first "$bank/" [get_full_name [get_property $point pin]]] == 0} {
      return [get_property $point arrival]
    }
  }
  return ""
}

set rows {}
foreach name $bank_names {
  lassign [position $name] row place
  dict set rows $row $place $name
}
set segments {}
dict for {row places} $rows {
  set order [lmap place [lsort -integer [dict keys $places]] { dict get $places $place }]
  set last [expr {[llength $order] - 1}]
  for {set place 0} {$place <= $last} {incr place} {
    set upstream [expr {$place == 0 ? "start" : [lindex $order [expr {$place - 1}]]}]
    lappend segments [list $row east $place $upstream [lindex $order $place] [bus_pins [lindex $order $place] wbus_in_]]
  }
  for {set place $last} {$place >= 0} {incr place -1} {
    set downstream [expr {$place == 0 ? "end" : [lindex $order [expr {$place - 1}]]}]
    lappend segments [list $row west $place [lindex $order $place] $downstream [bus_pins [lindex $order $place] rbus_out_]]
  }
}

# each check
# Hold at the slow corner goes to files of its own, SESSION_hold.rpt and
# .bus, so that the bus plan still reads setup from func_slow.bus.
set misses {}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set stem [expr {$flat_corner eq "slow" && $check eq "hold" ? "$out/${session}_hold" : "$out/$session"}]

  # whole design
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  foreach value [list $worst $total $violators] {
    if {![string is double -strict $value]} {
      fail "the timer returned '$value' for the $check summary"
    }
  }

  set report [open $stem.rpt w]
  puts $report "flat timing, mode $mode, corner $flat_corner, $check"
  puts $report "netlists $slice_netlist and $bank_netlist"
  puts $report "parasitics $slice_spef ($parasitics_note), $bank_spef in each of [llength $bank_names] banks"
  puts $report "constraints $sdc"
  puts $report [format "%s WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $total $violators]
  puts $report ""
  close $report
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end >> $stem.rpt
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $stem.rpt

  progress "$check summary written"

  # crossings
  set summary {}
  dict for {kind pins} $crossings {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    set report [open $stem.rpt a]
    puts $report "\nworst $check paths, $kind"
    if {![llength $ends]} {
      puts $report "  none"
      lappend summary [format "  %-14s no path" $kind]
    } else {
      foreach path_end [lrange $ends 0 2] {
        puts $report [describe $path_end]
      }
      lappend summary [format "  %-14s %s" $kind [describe [lindex $ends 0]]]
    }
    close $report
    if {[llength $ends]} {
      report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 >> $stem.rpt
    }
  }

  progress "$check crossings written"

  # segments
  set bus_file [open $stem.bus w]
  puts $bus_file [list session $mode $flat_corner $check $slice_netlist $parasitics_note $clock_loads]
  set segment_lines {}
  foreach segment $segments {
    lassign $segment row bus place upstream downstream pins
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      fail "no $check path runs through the $bus bus at row $row position $place"
    }
    set path_end [lindex $ends 0]
    set points [get_property $path_end points]
    set start_name [get_full_name [get_property $path_end startpoint]]
    if {$upstream ne "start" && [string first "$upstream/" $start_name] == 0} {
      set from [entry $points start]
    } else {
      set from [entry $points $upstream]
    }
    set to [entry $points $downstream]
    if {$from eq "" || $to eq ""} {
      fail "the worst path through the $bus bus at row $row position $place does not pass its stations"
    }
    set slack [get_property $path_end slack]
    set delay [expr {$to - $from}]
    puts $bus_file [list segment $row $bus $place $slack $delay $start_name \
      [get_full_name [get_property $path_end endpoint]]]
    lappend segment_lines [format "  row %d %-4s position %d  slack %9.1f ps  delay %7.1f ps" $row $bus $place $slack $delay]
  }
  close $bus_file

  set report [open $stem.rpt a]
  puts $report "\nbus segments, $check"
  puts $report [join $segment_lines \n]
  close $report

  set elapsed [expr {[clock seconds] - $started}]
  puts [format "flat timing %s: %s WNS %.1f ps, TNS %.1f ps, %d violating endpoints (%d s)" \
    $session $check $worst $total $violators $elapsed]
  puts "worst $check paths across the bank boundary:"
  puts [join $summary \n]
  puts "report $stem.rpt, bus segments $stem.bus"
  if {$worst < 0} {
    lappend misses [format "%s WNS %.1f ps" $check $worst]
  }
}

if {[llength $misses]} {
  fail [join $misses ", "]
}
puts "flat timing $session: PASS"
