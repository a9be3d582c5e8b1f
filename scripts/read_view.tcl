# The markers let the caller tell the kit's messages from those of the views.
foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
puts "LIBRARIES READ"
if {[info exists ::env(READ_VERILOG)]} {
  read_verilog $::env(READ_VERILOG)
  if {![link_design $::env(READ_TOP)]} {
    puts "FAIL read view: cannot link $::env(READ_TOP)"
    exit 1
  }
  puts "NETLIST READ"
}

# CONSTRAINTS
# The SDC names only ports, leaf pins and cells of the flat netlist, so each
# object that it cannot find is a warning that the caller counts.
if {[info exists ::env(READ_SDC)]} {
  read_sdc $::env(READ_SDC)
  puts "NOTE read view: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
}
puts "READ DONE"
