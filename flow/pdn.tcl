# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# Power uses M8 and M9 only, so M3 to M7 stay free for signals. The M9 straps
# carry the current from the landings and the M8 straps spread it sideways.
# At a 6.72 um pitch every row piece of 8.4 um or more, the channels between
# the memories among them, crosses a strap of each net. The pitch also puts
# the monitor's two supply pins, 16.8 um apart, under straps of their nets.
# M8 runs parallel to the rails, so each M8 strap lies between two rails and
# is narrow enough for the rails' via stacks to pass on either side. Rails
# are VSS at 0 and VDD at 0.27 um from the core edge, every 0.54 um, and their
# stacks take 0.02 um either side on M8. The offset places a strap's centre,
# so the straps are centred at 0.135 and 0.405 um, 0.075 um clear of the
# stacks (M8 needs 0.04 um, V8 cuts 0.057 um). At 0.095 they came within
# 0.035 um and the deck found M8.S.1 and V8.S.1-2 along every rail.
define_pdn_grid -name mesh -voltage_domains CORE -pins M9
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -pitch 6.72 -offset 1.0
add_pdn_stripe -grid mesh -layer M8 -width 0.08 -pitch 0.54 -spacing 0.19 -offset 0.135
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Over the macros the supply pins do not follow the rail pitch, so M8 stays
# off them and leaves their via stacks a clear path. Temporary M8
# obstructions keep the straps out and go once the mesh is built.
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [odb::dbObstruction_create $block $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# RAILS AND MACROS
# Every via stack keeps its cuts 0.114 um apart, which clears the cut spacing
# of V6 to V8 in the rule deck; the flow's own arrays pack V6 and V7 closer.
# A second pass treats the mesh as existing wires, so that the rails' via
# stacks are placed around the M8 straps. Built in one pass, the flow counts
# the rail areas between M8 straps as channels it cannot repair.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# The memories' and the monitor's supply pins are M4 bars, joined to the M9
# straps that cross them.
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
define_pdn_grid -name monitor -macro -cells {aging_monitor} -voltage_domains CORE
add_pdn_connect -grid monitor -layers {M4 M9} -cut_pitch 0.114
