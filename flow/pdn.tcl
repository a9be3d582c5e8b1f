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
#
# M8 also runs over the memories, and a memory's via stacks, one on each of
# its supply bars under each M9 strap, must pass the M8 straps. Every memory
# has its bars 0.096 um high every 0.384 um, VSS and VDD in turn, from its
# lower edge, and macros.tcl puts every memory's lower edge on a multiple of
# 0.384 um from the core edge. A strap centred at 0.187 to 0.293 um past a
# bar's lower edge keeps 0.04 um of M8 spacing to the stacks on the bars
# either side (0.011 um of enclosure on M8 included). So M8 takes only those
# rail midpoints, 0.135 + 0.27 k, that fall there: the pattern repeats every
# 17.28 um (64 rail pitches, 45 bar pitches) and keeps 18 of the 64, VDD and
# VSS in turn. With a strap at every midpoint, most memories kept three via
# stacks a net and dropped 50 mV (r12).
set m8_period 17.28
set m8_net VDD
for {set k 0} {$k < 64} {incr k} {
  set centre [expr {0.135 + 0.27 * $k}]
  set into_bar [expr {fmod($centre + 1e-6, 0.384) - 1e-6}]
  if {$into_bar >= 0.187 - 1e-6 && $into_bar <= 0.293 + 1e-6} {
    add_pdn_stripe -grid mesh -layer M8 -width 0.08 -pitch $m8_period -offset $centre -nets $m8_net
    set m8_net [expr {$m8_net eq "VDD" ? "VSS" : "VDD"}]
  }
}
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Kept off the memories, M8 left the M9 straps over a memory column, and
# over the channels between memories, fed only from their ends: the whole
# sign-off run on r10 read 36% of drop there. M8 stays off the monitor,
# whose supply pins do not follow the memories' pitch: a temporary M8
# obstruction keeps the straps out and goes once the mesh is built. Its pins
# lie at its north edge, under 0.4 um from the first M8 straps beyond it.
set block [ord::get_db_block]
set m8 [[[ord::get_db] getTech] findLayer M8]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aging_monitor"} {
    set box [$inst getBBox]
    lappend keep_out [odb::dbObstruction_create $block $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keep_out] != 1} {
  error "pdn.tcl: expected one aging_monitor instance, found [llength $keep_out]"
}
pdngen
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# M8 BETWEEN THE MEMORIES
# Off the memories and the monitor, M8 also takes the other 46 of every 64
# rail midpoints. Between the pads' straps the current runs sideways on M8
# alone, and with 18 thin straps in 17.28 um the lane area between the row
# buffer stacks dropped 11 to 15 mV before reaching its memories (r13, r19).
# Temporary obstructions keep these straps 0.2 um clear of every block.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name mesh -existing
define_pdn_grid -name spread -voltage_domains CORE
set m8_net VDD
for {set k 0} {$k < 64} {incr k} {
  set centre [expr {0.135 + 0.27 * $k}]
  set into_bar [expr {fmod($centre + 1e-6, 0.384) - 1e-6}]
  if {$into_bar < 0.187 - 1e-6 || $into_bar > 0.293 + 1e-6} {
    add_pdn_stripe -grid spread -layer M8 -width 0.08 -pitch $m8_period -offset $centre -nets $m8_net
    set m8_net [expr {$m8_net eq "VDD" ? "VSS" : "VDD"}]
  }
}
add_pdn_connect -grid spread -layers {M8 M9} -cut_pitch 0.114
set clear [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [odb::dbObstruction_create $block $m8 \
      [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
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
# straps that cross them. The stacks keep two cuts a layer: with as many as
# a crossing holds, every stack under a strap that straddles a memory's edge
# was dropped, and lane 1's row buffers lost half of theirs (r19).
define_pdn_grid -name memories -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
#
# The monitor's bars are 0.96 um long, and a stack across a whole bar puts
# pads of that width on M5 and M7, whose limits across their tracks are 0.48
# and 0.64 um. Four cut columns give pads of 0.37 um. With two, the drop at
# the monitor's pins rose over its 7 mV limit (7.32 mV on r41).
define_pdn_grid -name monitor -macro -cells {aging_monitor} -voltage_domains CORE
add_pdn_connect -grid monitor -layers {M4 M9} -max_columns 4 -cut_pitch 0.114
