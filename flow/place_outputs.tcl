# The placed DEF is what the floorplan check and the early sign-off read.
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING AT PLACEMENT
# The flow's own constraints date from before the stitch, so the project's
# are read again for the lockup latch's bound.
read_sdc $::env(FLOW_SDC_FILE)
set report $::env(REPORTS_DIR)/3_place_timing.rpt
tee -file $report -quiet {report_wns -max -digits 1}
tee -file $report -quiet -append {report_tns -max -digits 1}
tee -file $report -quiet -append {report_wns -min -digits 1}
tee -file $report -quiet -append {report_tns -min -digits 1}
tee -file $report -quiet -append {report_checks -path_delay max -group_path_count 20 -format end -scenes slow}
tee -file $report -quiet -append {report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout capacitance}}
