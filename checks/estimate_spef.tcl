source flow/$::env(LEVEL).tcl
source flow/libraries.tcl
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
