# Stage figures: setup at the slow corner, hold at the fast one, area and limits

proc report_stage {stage} {
  puts "Figures after $stage"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes slow -format slack_only -digits 1
  report_checks -path_delay min -scenes fast -format slack_only -digits 1
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
