set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BANK_BUILD)
set flavours {L R SL}
set macros {fakeram_256x128 fakeregfile_64x64}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# timing views, slow for setup and fast for hold
# A session that writes the block's own views loads one corner only,
# because with several loaded every view gets the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(BANK_VIEW_CORNER)]} {
  set corners [list $::env(BANK_VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour $flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_${name}_${flavour}VT_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# A constraint that matches nothing stops the stage.
proc read_constraints {} {
  global platform
  utl::teeStringBegin
  read_sdc constraints/sbuf_bank_func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].* not found.*$} $messages line]} {
    error "constraint matches nothing: $line"
  }
  source $platform/setRC.tcl
  set_dont_use $::env(BANK_DONT_USE)
}

proc read_bank {stage} {
  global build
  read_db $build/$stage.odb
  read_constraints
}

# Unconstrained endpoints, unclocked registers and missing port delays
# stop the stage.
proc check_constraints {report} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  set file [open $report w]
  puts -nonewline $file $messages
  close $file
  if {[string trim $messages] ne ""} {
    error "check_setup: [lindex [split [string trim $messages] \n] 0] (see $report)"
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
}
