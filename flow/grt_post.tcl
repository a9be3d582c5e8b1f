source [file join [file dirname [info script]] timing.tcl]

report_stage 5_1_grt
