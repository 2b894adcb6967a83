# Parasitics of the routed layout for the timing repair and the stage reports, on sign-off's terms.
#
# Sign-off extracts the layout once in OpenROAD with the kit's extraction rules, which hold a nominal model only, after
# setting the resistance of each cut layer, and times the slow corner with the extracted capacitance times 1.12 and the
# fast corner times 0.88 (its corners check says so, and its parasitics folder keeps the command and the SPEF's
# capacitance unit). The router's own extraction of the same layout read nets of the top's merge up to 15% lighter at
# the slow corner, and some nets of the partition 18% heavier, so that a path of weak buffers came out 0.5 ns kinder
# than at sign-off. Here the layout goes to OpenROAD as DEF, is extracted there as sign-off does it, and the result is
# read for each corner with the capacitance unit that sign-off gives it.

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# ohms a cut, as sign-off sets them
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
array set capacitance_unit {slow 1.12 typ 1 fast 0.88}

# def: the routed layout as DEF; spef: the stem of the files written, one for each corner of the session
proc extract_for_corners {def spef} {
  global extraction_rules cut_resistance capacitance_unit corners block_lefs platform kit sram
  set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef \
    {*}$block_lefs]
  set nominal [file rootname $spef]_nominal.spef
  set log [file rootname $spef]_extraction.log
  if {[catch {exec env DEF=$def LEFS=$lefs CUTS=$cut_resistance RULES=$extraction_rules SPEF=$nominal \
      openroad -no_splash -threads 4 -exit flow/extract_openroad.tcl >& $log} result]} {
    error "extraction: OpenROAD failed on $def ($result), see $log"
  }
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach corner $corners {
    set scaled $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $capacitance_unit($corner) PF" scaled] != 1} {
      error "extraction: no capacitance unit of 1 PF in $nominal"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set target [open $corner_spef w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $corner_spef
    puts "extraction: $corner from $corner_spef, capacitance unit $capacitance_unit($corner) pF"
  }
  file delete $nominal
}
