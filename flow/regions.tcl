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
proc fan_in_cone {iterms {stop ""}} {
  set cone [dict create]
  set frontier $iterms
  while {[llength $frontier] > 0} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$stop ne "" && [string match $stop [$net getName]]} {
        incr ::cone_stops
        continue
      }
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

# Each band bank's read select stage is held in the band foot under the
# channel of its two halves, reaching two channel widths to either side, so
# that the chained word runs along the foot and not over the memories, where
# only M6 is free. The halves' read registers stay free to sit at their pins
# in the channel. A region in the channel itself, over the read-data pins,
# sent the chain over the memories and overflowed by 88 to 202 tracks
# (runs/band_select.rst).
foreach bank {0 1 2 3} {
  set halves {}
  set members [dict create]
  set inputs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "u_filter.u_band_buffers." $name] != 0} continue
    set bank_part [string first "g_bank\\\[$bank\\\].u_sram." $name]
    if {[[$inst getMaster] isBlock]} {
      if {$bank_part >= 0} {
        lappend halves $inst
      }
    } elseif {[regexp {^u_filter\.u_band_buffers\.chain\\\[(\d+)\\\]} $name -> bit] && $bit / 256 == $bank} {
      dict set members $name $inst
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend inputs $iterm
        }
      }
    }
  }
  if {[llength $halves] != 2 || [llength $inputs] == 0} {
    error "band select $bank: [llength $halves] halves and [llength $inputs] stage registers found"
  }
  # The pair word is formed at the halves' pins in the channel, so the cone
  # stops at it. A cone cell that still reads a half's read register means
  # that some bit lost its pair word.
  set ::cone_stops 0
  set cone [fan_in_cone $inputs *pair_word*]
  dict for {name inst} $cone {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "*.u_sram.rdata*" [[$driver getInst] getName]]} {
          error "band select $bank: $name reads [[$driver getInst] getName], not a pair word"
        }
      }
    }
  }
  if {$::cone_stops == 0} {
    error "band select $bank: no pair word found in front of the stage"
  }
  set members [dict merge $members $cone]

  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set halves [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $halves]
  set west [[lindex $halves 0] getBBox]
  set east [[lindex $halves 1] getBBox]
  set reach [expr {round($select_reach * $dbu)}]
  set box [list [expr {[$west xMax] - $reach}] [expr {[$west yMin] - round($band_foot * $dbu)}] [expr {[$east xMin] + $reach}] [$west yMin]]
  set box_area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1]) / $dbu / $dbu}]

  set region [odb::dbRegion_create $block band_select_$bank]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region band_select_$bank]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts [format "band select %d: %d cells, %.0f um2 in a region of %.0f um2, %d inputs from its pair word" \
    $bank [dict size $members] $area $box_area $::cone_stops]
}
