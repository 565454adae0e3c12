# usage: VT_SOURCE=design.odb openroad -exit -no_init -no_splash scripts/vt_share.tcl
# A netlist (.v) is read against the kit's LEF, with VT_TOP naming its top
# module when it holds more than one and VT_LEFS giving the LEF of any block.

set source $::env(VT_SOURCE)
# SLVT ceiling, in percent of the counted cells
set limit 28.0
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

set design [file rootname [file tail $source]]

proc fail {message} {
  global design
  puts "vt share $design: FAIL, $message"
  exit 1
}

if {![file exists $source]} {
  fail "$source is missing"
}

# design
if {[string match *.odb $source]} {
  read_db $source
} else {
  suppress_message ODB 227
  suppress_message ODB 394
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::env(VT_LEFS)]} {
    foreach lef $::env(VT_LEFS) {
      read_lef $lef
    }
  }
  suppress_message ORD 2011
  read_verilog $source
  if {[info exists ::env(VT_TOP)]} {
    set top $::env(VT_TOP)
  } else {
    set file [open $source]
    set modules [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $file]]
    close $file
    if {[llength $modules] != 2} {
      fail "$source holds [expr {[llength $modules] / 2}] modules, so VT_TOP must name the top"
    }
    set top [lindex $modules 1]
  }
  link_design $top
}
set block [ord::get_db_block]
set design [$block getName]

# cells by flavour
# Taps, fill and decaps are physical only, and macros and hardened blocks
# are counted at their own level, so none of them is counted here.
array set cells {R 0 L 0 SL 0}
array set area {R 0.0 L 0.0 SL 0.0}
set physical 0
set blocks 0
set unknown {}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || [string match PAD* $type] || [string match COVER* $type]} {
    incr blocks
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  incr cells($flavour)
  set area($flavour) [expr {$area($flavour) + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

if {[llength $unknown]} {
  fail "[llength $unknown] cells have no threshold flavour in their name, first [lindex $unknown 0]"
}
set total [expr {$cells(R) + $cells(L) + $cells(SL)}]
set total_area [expr {$area(R) + $area(L) + $area(SL)}]
if {$total == 0} {
  fail "$source holds no standard cell to count"
}

puts "vt share $design: $source"
puts [format "%-9s %8s %8s %12s %8s" flavour cells share "area um2" share]
foreach flavour {R L SL} name {RVT LVT SLVT} {
  puts [format "%-9s %8d %7.2f%% %12.2f %7.2f%%" $name $cells($flavour) \
    [expr {100.0 * $cells($flavour) / $total}] $area($flavour) \
    [expr {$total_area > 0 ? 100.0 * $area($flavour) / $total_area : 0.0}]]
}
puts [format "%-9s %8d %8s %12.2f" total $total "" $total_area]
puts "not counted: $physical taps, fill and decaps, $blocks macros and blocks"

set share [expr {100.0 * $cells(SL) / $total}]
if {$share > $limit} {
  fail [format "SLVT is %.2f%% of the %d cells of %s, over the limit of %.0f%%" $share $total $design $limit]
}
puts [format "vt share $design: PASS, SLVT is %.2f%% of %d cells, limit %.0f%%" $share $total $limit]
