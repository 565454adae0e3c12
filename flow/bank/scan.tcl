source flow/bank/setup.tcl
read_bank pdn
set block [ord::get_db_block]
set db [ord::get_db]

# scan flip-flops
# DFFHQN and SDFH differ by the SE and SI pins, so each flip-flop is
# replaced by a new instance of the same name, drive and flavour. SI stays
# open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_(.*)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavour] $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan flip-flops: $swapped"

set plain [lmap inst [$block getInsts] {
  expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} {
  error "flip-flops without a scan twin: [lrange $plain 0 9]"
}

# chain outputs
# The RTL ties scan_out low, through a buffer each. The drivers and the tie
# cell go, so that stitching can drive the ports from the last flip-flops.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
}

connect_supplies

write_db $build/scan.odb
