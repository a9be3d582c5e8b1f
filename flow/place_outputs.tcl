# CONSTRAINTS
source [file join [file dirname [info script]] place_constraints.tcl]
estimate_parasitics -placement
tee -file $::env(REPORTS_DIR)/3_place_unrepaired.rpt -quiet {report_wns -max -digits 1}
tee -file $::env(REPORTS_DIR)/3_place_unrepaired.rpt -quiet -append {report_tns -max -digits 1}

# SETUP REPAIR
# Nothing else repairs setup before the clock tree, so without this step the
# placed figure is that of the synthesized netlist on placed wires. The
# repair runs against the ideal clocks with the constraints' uncertainty and
# derates and the flow's margin. Hold waits for the tree.
source [file join [file dirname [info script]] port_buffers.tcl]

# Port buffers held through the repair
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [port_buffer_is_buffer [lindex $iterms 0]]} {
    lappend port_buffers [[[lindex $iterms 0] getInst] getName]
  }
}
set_dont_touch [get_cells $port_buffers]
repair_timing -setup -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# AREA RECOVERY
# The utilization target binds, so slack beyond the margin goes back into
# cell area.
repair_timing -recover_power 100 -setup_margin $::env(PLACE_SETUP_SLACK_MARGIN) -verbose

# Hold cells of the repair can still part a port from its buffer.
source [file join [file dirname [info script]] port_buffers.tcl]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The placed DEF is what the floorplan check and the early sign-off read.
# The constraints, with the lockup latch's bound, replace the floorplan's
# as the stage's own.
write_def $::env(RESULTS_DIR)/3_place.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_5_place_dp.sdc

# TIMING AT PLACEMENT
set report $::env(REPORTS_DIR)/3_place_timing.rpt
tee -file $report -quiet {report_wns -max -digits 1}
tee -file $report -quiet -append {report_tns -max -digits 1}
tee -file $report -quiet -append {report_wns -min -digits 1}
tee -file $report -quiet -append {report_tns -min -digits 1}
tee -file $report -quiet -append {report_checks -path_delay max -group_path_count 20 -format end -scenes slow}
tee -file $report -quiet -append {report_checks -path_delay max -group_path_count 5 -scenes slow -fields {fanout capacitance}}
