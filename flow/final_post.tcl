source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] final_budgets.tcl]

# FIGURES ON EXTRACTED WIRES
# The final report's own SPEF stays as written; the figures read sign-off's
# extraction of the DEF that the report has just written.
read_spef [extract_as_signoff $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/signoff_extraction]
budgets_by_corner
report_stage 6_final
set paths $::env(REPORTS_DIR)/6_final_paths.rpt
tee -file $paths -quiet {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout}}
tee -file $paths -quiet -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout}}
tee -file $paths -quiet -append {report_checks -path_delay min -scenes shift_fast -group_path_count 5}
