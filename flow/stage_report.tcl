proc stage_report {stage} {
  global out corners
  file mkdir $out/reports
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
      -format full_clock_expanded > $out/reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
      -format full_clock_expanded > $out/reports/${stage}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_drv.rpt
  report_design_area
}
