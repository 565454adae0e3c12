# one scan connection broken: the first scan flip-flop by name, inside a
# chain, loses its scan input
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  lappend flops [$inst getName]
}
set victim [lindex [lsort $flops] 0]
[[$block findInst $victim] findITerm SI] disconnect
puts "scan input of $victim disconnected"
