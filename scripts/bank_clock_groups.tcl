# usage: BANK_BUILD=DIR BANK_DONT_USE='...' GROUP_DB=cts.odb [GROUP_SPEF=final.spef]
#   openroad -exit -no_init -no_splash scripts/bank_clock_groups.tcl
# Clock arrivals of the bank's registers at SS and FF, midway between early
# and late, by the clock gate above them (free when none), with the macros
# apart. The port's driving cell is left out, as in the timing views. A
# measurement for the run records, not a check.
foreach name {GROUP_DB BANK_BUILD BANK_DONT_USE} {
  if {![info exists ::env($name)]} {
    puts "bank clock groups: $name is not set"
    exit 1
  }
}
source flow/bank/setup.tcl
set ::clock_tree_built 1
set ::bank_views 1
read_db $::env(GROUP_DB)
read_constraints
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(GROUP_SPEF)]} {
  read_spef $::env(GROUP_SPEF)
} else {
  estimate_parasitics -placement
}

# arrivals are read once timing is updated
utl::redirectStringBegin
report_worst_slack -max
utl::redirectStringEnd

proc group_of {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return macros }
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return [[$driver getInst] getName] }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      error "clock path of [$inst getName] passes [$master getName], neither a buffer nor a gate"
    }
    set net [$input getNet]
  }
}

set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  set found [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  set group [group_of $iterm]
  foreach corner {slow fast} {
    dict lappend groups $corner,$group [expr {[dict get $found $corner] * 1e12}]
  }
}

proc line {name values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-32s %5d  earliest %6.1f  mean %6.1f  latest %6.1f  spread %5.1f ps" $name [llength $values] \
    $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}

foreach corner {slow fast} {
  puts "$corner corner"
  set all {}
  foreach key [lsort [dict keys $groups $corner,*]] {
    set values [dict get $groups $key]
    lappend all {*}$values
    line [lindex [split $key ,] 1] $values
  }
  line "flip-flops and macros" $all
}
