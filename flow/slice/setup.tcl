set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SLICE_BUILD)
set bank $::env(SLICE_BANK)
set flavours {L R SL}

# Seconds since the session began, printed between a stage's steps so that
# its log shows where the stage's time goes; after a repair, with the worst
# setup slack at SS and hold slack at FF that it left.
set ::session_start [clock milliseconds]
proc elapsed {step {slacks 0}} {
  set line [format "elapsed: %s at %.0f s" $step [expr {([clock milliseconds] - $::session_start) / 1000.0}]]
  if {$slacks} {
    append line [format ", setup %.1f ps (total %.1f ps), hold %.1f ps" [sta::worst_slack -max -scene slow] \
      [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  }
  puts $line
  flush stdout
}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $bank/sbuf_bank.lef

# timing views, slow for setup and fast for hold
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavour $flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
  if {[file exists $bank/sbuf_bank_$corner.lib]} {
    read_liberty -corner $corner $bank/sbuf_bank_$corner.lib
  } else {
    puts "Warning: no $corner timing view of the bank, so paths into the banks are not timed"
  }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  global platform
  utl::teeStringBegin
  read_sdc constraints/sbuf_slice_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].* not found.*$} $messages line]} {
    error "constraint matches nothing: $line"
  }
  source $platform/setRC.tcl
  set_dont_use $::env(SLICE_DONT_USE)
}

# Hold repair may use the library's delay cells, which the excluded *xp*
# cells bar elsewhere: the second run strung five or six buffers on each of
# about 3,500 ingress inputs, whose budget starts at 0 ps from the mean
# clock arrival.
#
# The reset pins are clocked inputs in shift mode, where the tester holds
# them from the mean clock arrival and the synchronizers' first stages keep
# their hold checks, so hold repair takes them as shift mode does. Their
# setup stays bounded by the functional maximum delay.
proc repair_hold {} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {[llength $delay_cells] == 0} {
    error "no delay cell found for hold repair"
  }
  set resets [get_ports {rst_n ring_rst_n}]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival ring_clk] 0 [get_ports ring_rst_n]
  unset_path_exceptions -hold -from $resets
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 10
  set_dont_use $delay_cells
  set_false_path -hold -from $resets
}

proc read_slice {stage} {
  global build
  read_db $build/$stage.odb
  read_constraints
}

# a bank's number, read from the tie cells on its bank_id pins
proc bank_number {inst} {
  set number 0
  for {set bit 0} {$bit < 3} {incr bit} {
    foreach iterm [[[$inst findITerm "bank_id\[$bit\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        incr number [expr {1 << $bit}]
      }
    }
  }
  return $number
}

# Unconstrained endpoints, unclocked registers and missing port delays
# stop the stage. The check reads the constraints afresh, with scan_en held
# as the functional mode holds it. The two resets are asynchronous and have
# no input delay, so they and the first stages of their synchronisers are
# the only entries allowed.
proc check_constraints {report} {
  read_constraints
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  set file [open $report w]
  puts -nonewline $file $messages
  close $file
  set allowed {ring_rst_n rst_n {u_core_reset.u_sync.first$_DFF_P_/D} {u_ring_node.u_reset_sync.u_sync.first$_DFF_P_/D}}
  set left {}
  foreach line [split $messages \n] {
    if {[regexp {^Warning: There are \d+ (input ports missing set_input_delay|unconstrained endpoints)} $line]} continue
    if {[string trim $line] in $allowed || [string trim $line] eq ""} continue
    lappend left $line
  }
  if {[llength $left]} {
    error "check_setup: [lindex $left 0] (see $report)"
  }
}

# Every cell must reach both supplies, the ones that a stage adds too.
proc connect_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}

proc check_legal {} {
  utl::redirectStringBegin
  check_placement -verbose
  set violations [string trim [utl::redirectStringEnd]]
  if {$violations ne ""} {
    error "placement is not legal: $violations"
  }
}

# timing report of a stage, setup at the slow corner and hold at the fast one
proc write_timing_report {stage} {
  global build
  set report $build/reports/${stage}_timing.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $report
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_design_area >> $report
  foreach side {max min} corner {slow fast} {
    puts [format "%s: worst %s slack at %s %.1f ps, total %.1f ps" $stage \
      [dict get {max setup min hold} $side] $corner [sta::worst_slack -$side -scene $corner] \
      [sta::total_negative_slack -$side -scene $corner]]
  }
}

# routing layers
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry only the
# supply mesh. The column's north-south traffic between the ingress pins and
# the south row overflowed M3, M5 and M7 (by 1,120, 541 and 237 tracks over a
# band from 170 to 200 um) with 25% of every layer held back, so the
# vertical layers keep 10% and M4 and M6 15%.
proc set_slice_routing_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  foreach {layer adjustment} {M2 0.25 M3 0.10 M4 0.15 M5 0.10 M6 0.15 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The router's report, which lists one violation a marker.
proc router_markers {report} {
  if {![file exists $report]} {
    error "the router wrote no report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return $text
}

# A routed stage's result: no router marker, no antenna violation and no
# net left unrouted. A stage with markers saves its database as
# STAGE_unclean.odb. The kit's technology LEF states no antenna rules and
# its library has no diode, so antennas are a check only.
proc check_routed {stage report} {
  global build
  set markers [regexp -all -line {^\s*violation type:} [router_markers $report]]
  puts "router markers: $markers"
  if {$markers > 0} {
    write_db $build/${stage}_unclean.odb
    error "detailed routing left $markers markers (see $report)"
  }
  utl::redirectStringBegin
  check_antennas
  set antennas [utl::redirectStringEnd]
  if {![regexp {Found (\d+) net violations} $antennas -> violating]} {
    error "antenna check gave no count: [string trim $antennas]"
  }
  if {$violating > 0} {
    error "antenna check: $violating nets in violation"
  }
  if {![design_is_routed]} {
    error "some nets are not routed"
  }
}
