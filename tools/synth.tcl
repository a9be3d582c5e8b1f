# Run as: gatesyn tools/synth.tcl, with the variables that tools/flow.mk exports.

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# SOURCES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# The estimate counts wires by fan-out alone, and placement added 50 to 100 ps
# to paths that it built to just fit the clock, mostly through slow adder
# cells and weak fan-out trees. Aiming at 90% of the period leaves that
# margin for the wires.
set_layout_estimate -figures {aim 0.9}
synthesize
report_results
report_cell_usage -flat
write_netlist -flat $::env(SYNTH_NETLIST)
