# Each lane's row filter is held in a region beside its own row buffer stack,
# on the side its pins face. Left free, the placer pulled the recurrence's
# registers towards outside loads, and the placed slack of the same RTL moved
# by up to 150 ps between netlists that differed in a few cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(S?DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

# The logic in front of a set of input pins, back to the registers, memories
# and ports that feed it.
proc fan_in_cone {iterms} {
  set cone [dict create]
  set frontier $iterms
  while {[llength $frontier] > 0} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $cone $name]} continue
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        dict set cone $name $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Hard blockages, the monitor's halo among them, take room from a region.
proc blocked_area {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set b [$blockage getBBox]
    set dx [expr {min($x1, [$b xMax]) - max($x0, [$b xMin])}]
    set dy [expr {min($y1, [$b yMax]) - max($y0, [$b yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy / $dbu / $dbu}]
    }
  }
  return $area
}

foreach lane {0 1} side {west east} {
  set members [dict create]
  set inputs {}
  set stack {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "u_filter.g_lane\\\[$lane\\\].u_row_filter." $name] != 0} continue
    if {[[$inst getMaster] isBlock]} {
      lappend stack [$inst getBBox]
    } else {
      dict set members $name $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set members [dict merge $members [fan_in_cone $inputs]]

  # Room for the members at half density beside the stack, as tall as it.
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $stack {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $stack {$box yMax}]]
  set height [expr {double($top - [$core yMin]) / $dbu}]
  set width [expr {ceil($area / 0.5 / $height / 0.054) * 0.054}]
  while 1 {
    set reach [expr {round($width * $dbu)}]
    if {$side eq "west"} {
      set box [list [expr {$x_min - $reach}] [$core yMin] $x_min $top]
    } else {
      set box [list $x_max [$core yMin] [expr {$x_max + $reach}] $top]
    }
    set blocked [blocked_area $box]
    if {$width * $height - $blocked >= $area / 0.5} break
    set width [expr {$width + 0.54}]
  }

  set region [odb::dbRegion_create $block row_filter_$lane]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region row_filter_$lane]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts [format "row filter %d: %d cells, %.0f um2, region %.2f um wide on the %s of its buffers, %.0f um2 blocked" \
    $lane [dict size $members] $area $width $side $blocked]
}
