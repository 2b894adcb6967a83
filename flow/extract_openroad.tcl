# Extraction of a routed DEF in OpenROAD, as sign-off extracts it: the kit's rules, one model, and the cut layers'
# resistance set before. Run by flow/extraction.tcl; the layout comes as DEF, since OpenROAD can't read the flow's
# database.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
foreach {layer ohms} $::env(CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
