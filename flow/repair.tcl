# Sign-off holds every pin to the slew limit, constant nets too, while design repair skips a net that case analysis
# holds. The test controls are therefore freed for the length of each design repair, so that their trees are sized.
proc repair_design_with_test_controls {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  repair_design
  set_case_analysis 0 $controls
}
