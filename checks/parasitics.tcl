source flow/$::env(LEVEL).tcl
source flow/libraries.tcl
read_db $::env(DB)

# a routed level is extracted, a placed one estimated
if {$::env(ROUTED)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
