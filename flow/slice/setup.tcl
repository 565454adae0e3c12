set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(SLICE_BUILD)
set bank $::env(SLICE_BANK)
set flavours {L R SL}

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
