# Deliberately bad stitching: sync_chains.tcl must fail on it.
# The flop that follows a synchroniser's second stage in its chain takes its
# scan input from the first stage instead, as the stitching by location alone
# left it. The synchroniser is the first by name whose second stage does not
# end its chain.
set block [ord::get_db_block]

# the scan input that a flop's output reaches, through any buffers
proc next_scan_input {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    set net [expr {$buffer eq "NULL" ? "NULL" : [[$buffer findITerm Y] getNet]}]
  }
  return NULL
}

set firsts {}
foreach inst [$block getInsts] {
  if {[string match {*sync.first$*} [$inst getName]]} { lappend firsts [$inst getName] }
}
foreach name [lsort $firsts] {
  set first [$block findInst $name]
  set second [$block findInst [string map {.first$ .q$} $name]]
  set next [next_scan_input $second]
  if {$next ne "NULL"} break
}
if {$next eq "NULL"} {
  error "no synchroniser's second stage is followed by a scan input"
}

$next disconnect
$next connect [[$first findITerm QN] getNet]
puts "[[$next getInst] getName]/SI moved to [$first getName]/QN"
