# Outline of the placed memories of one master, in microns: {xmin ymin xmax ymax}.
proc memory_span {master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set b [$inst getBBox]
    set edges [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
        [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  return [lmap edge $box {expr {double($edge) / $dbu}}]
}

# Bits of one port in index order, or the port itself.
proc port_bits {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Spreads the pins evenly from first to last along one edge, in list order.
proc spread {pins edge layer first last} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_w [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
  set die_h [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  set step [expr {($last - $first) / max(1, [llength $pins] - 1)}]
  set at $first
  foreach pin $pins {
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list $die_w $at] }
      south { set location [list $at 0] }
      north { set location [list $at $die_h] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

proc group {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $name]
  }
  return $pins
}

# WEST: MATCH AND FLOW
# Between the reorder banks and the band row, so the port registers sit
# right above the banks that they fill.
set reorder [memory_span fakeram_256x128]
set band [memory_span fakeram7_256x256]
set west [group {match_valid match_ready match_sof match_data* flow_valid flow_ready flow_sof flow_data*}]
spread $west west M4 [expr {[lindex $reorder 3] + 1}] [expr {[lindex $band 1] - 1}]

# EAST: PREVIOUS FRAME AND OUTPUT
# The window loader sits above the warp strips, the output packer east of the
# band row, and the free east edge is shared by pin count.
set warp [memory_span fakeram7_2048x39]
set prev [group {prev_valid prev_ready prev_sof prev_data*}]
set out [group {out_valid out_ready out_data* out_tag*}]
set bottom [expr {[lindex $warp 3] + 1}]
set top [expr {[lindex $band 3] - 1}]
set split [expr {$bottom + ($top - $bottom) * [llength $prev] / ([llength $prev] + [llength $out])}]
spread $prev east M4 $bottom [expr {$split - 1}]
spread $out east M4 [expr {$split + 1}] $top

# NORTH: REGISTER RING
# Over the channel of the eastern band pair, where the ring slave sits.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set band_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend band_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
lassign [lrange [lsort -integer -index 0 $band_edges] end-1 end] pair_west pair_east
set channel_centre [expr {([lindex $pair_west 1] + [lindex $pair_east 0]) / 2.0 / $dbu}]
set ring [group {ring_clk ring_rst_n ring_in* ring_out*}]
spread $ring north M5 [expr {$channel_centre - 4}] [expr {$channel_centre + 4}]

# SOUTH: CLOCK, RESET AND TEST
# Across the lanes, clock and reset in the middle.
set left {}
set right {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend left scan_in\[$bit\] scan_out\[$bit\]
  lappend right scan_in\[[expr {$bit + 8}]\] scan_out\[[expr {$bit + 8}]\]
}
set south [concat $left core_clk core_rst_n scan_en test_mode $right]
spread $south south M5 [expr {[lindex $reorder 2] + 2}] [expr {[lindex $warp 0] - 2}]
