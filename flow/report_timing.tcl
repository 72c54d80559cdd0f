# timing at the slow corner, for the run records
if {![info exists ::timing_stage]} {
  set ::timing_stage 3_place
}
set report $::env(REPORTS_DIR)/${::timing_stage}_timing.rpt
if {$::timing_stage eq "3_place"} {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
if {$::timing_stage ne "3_place"} {
  report_clock_skew -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_min_period >> $report
