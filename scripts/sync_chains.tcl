# usage: SYNC_SLICE_DB=slice.odb openroad -exit -no_init -no_splash scripts/sync_chains.tcl
# SYNC_EDIT names a Tcl file that is sourced on the slice database before
# it is read.

proc fail {message} {
  puts "sync chains: FAIL, $message"
  exit 1
}

if {![info exists ::env(SYNC_SLICE_DB)] || $::env(SYNC_SLICE_DB) eq ""} {
  fail "no slice database is given in SYNC_SLICE_DB"
}
set source $::env(SYNC_SLICE_DB)
# four in each clock domain
set expected 8

if {![file exists $source]} {
  fail "$source is missing"
}

# slice database
read_db $source
if {[info exists ::env(SYNC_EDIT)]} {
  source $::env(SYNC_EDIT)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "sbuf_slice"} {
  fail "$source holds no sbuf_slice"
}

# synchroniser stages by name
set firsts [dict create]
set seconds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$inst getName]
  if {![regexp {^(.*sync)\.([^.]+)$} $name -> stem register]} continue
  if {[string match {first$*} $register]} {
    set stages firsts
  } elseif {[string match {q$*} $register]} {
    set stages seconds
  } else {
    fail "$name sits in a synchroniser but is neither of its two stages"
  }
  if {[dict exists [set $stages] $stem]} {
    fail "$stem has two stages named $register"
  }
  dict set $stages $stem $inst
}
if {[dict size $firsts] != $expected} {
  fail "$source holds [dict size $firsts] synchroniser first stages, $expected expected"
}
foreach stem [dict keys $firsts] {
  if {![dict exists $seconds $stem]} {
    fail "[[dict get $firsts $stem] getName] has no second stage"
  }
}
foreach stem [dict keys $seconds] {
  if {![dict exists $firsts $stem]} {
    fail "[[dict get $seconds $stem] getName] has no first stage"
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc single_input {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# The loads of a net, each with the buffers and inverters on the way to it.
# The kit's flip-flops have only QN, so synthesis joins the two stages through
# an inverter, and repair may add buffers. A buffer or inverter whose output
# is open is a load of its own.
proc loads {net {through {}}} {
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list "port [plain [$bterm getName]]" $through]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
    if {![single_input $inst]} {
      lappend found [list $pin $through $iterm]
      continue
    }
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} { set output [$other getNet] }
    }
    if {$output eq "NULL"} {
      lappend found [list $pin $through]
      continue
    }
    lappend found {*}[loads $output [concat $through [list $inst]]]
  }
  return $found
}

proc describe {through} {
  if {![llength $through]} {
    return ""
  }
  return " through [join [lmap inst $through { format "%s %s" [[$inst getMaster] getName] [plain [$inst getName]] }] {, }]"
}

proc distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

# each first stage's loads
set offenders {}
foreach stem [lsort [dict keys $firsts]] {
  set first [dict get $firsts $stem]
  set second [dict get $seconds $stem]
  set name [$first getName]
  set scan_in [$first findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "$name has no scan input, so $source is not stitched"
  }
  set outputs {}
  foreach iterm [$first getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1} {
    fail "$name has [llength $outputs] connected outputs, one expected"
  }
  set output [lindex $outputs 0]
  set driver "$name/[[$output getMTerm] getName]"

  set own {}
  set extra {}
  set reaches_data 0
  foreach load [loads [$output getNet]] {
    lassign $load pin through iterm
    if {$iterm ne "" && [$iterm getInst] eq $second} {
      lappend own "[[$iterm getMTerm] getName][describe $through]"
      if {[[$iterm getMTerm] getName] eq "D"} { set reaches_data 1 }
    } elseif {$iterm ne ""} {
      lappend extra [format "%s (%.1f um away)%s" $pin [distance $first [$iterm getInst]] [describe $through]]
    } else {
      lappend extra "$pin[describe $through]"
    }
  }
  if {!$reaches_data} {
    puts "sync chains: $driver does not reach D of [$second getName]"
    lappend offenders $name
  }
  if {[llength $extra]} {
    puts "sync chains: $driver also drives [join $extra {; }]"
    lappend offenders $name
  }
  if {$reaches_data && ![llength $extra]} {
    puts "sync chains: $driver drives only [$second getName]: [join $own {; }]"
  }
}

set offenders [lsort -unique $offenders]
if {[llength $offenders]} {
  fail "[llength $offenders] of $expected synchroniser first stages have loads other than their second stage alone: [join $offenders {, }]"
}
puts "sync chains: PASS, each of the $expected synchroniser first stages in $source drives only its second stage"
