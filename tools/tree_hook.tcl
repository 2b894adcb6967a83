# the router's tree builder spends skew on timing unless it is bounded, by an option of its own
set cts_tool_options [list -max_skew $cts_max_skew]
# and, where a level sets one, the transition that it aims at on register clock pins, below what the constraints'
# clock-path limit would make it aim at
if {[info exists cts_aim_slew]} {
  lappend cts_tool_options -max_slew $cts_aim_slew
}
