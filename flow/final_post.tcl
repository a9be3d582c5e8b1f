source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] final_budgets.tcl]

# FIGURES ON EXTRACTED WIRES
budgets_by_corner
report_stage 6_final
set paths $::env(REPORTS_DIR)/6_final_paths.rpt
tee -file $paths -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}}
tee -file $paths -quiet -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout}}
tee -file $paths -quiet -append {report_checks -path_delay min -scenes shift_fast -group_path_count 5}
