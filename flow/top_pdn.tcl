add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and spine: rails, TopMetal1 straps, and TopMetal2 across the die
# wide TopMetal2 lines keep 5 um apart where they run side by side (TM2.bR), so the pair spacing stays at 20 um
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 10 -pitch 60 -offset 20 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 pins
define_pdn_grid -macro -name partitions -cells sau_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
