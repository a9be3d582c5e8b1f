# Counts the signal nets that cross the mouth of each band channel, the line
# along the band memories' lower edge between the two halves of a pair, and
# sets them against the vertical tracks that the global route may use there.
# Reads a DEF with the kit's and the project's LEFs. A report, not a check:
# it stops with an error where it finds no band pair.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name {fakeram7_2048x39 fakeram7_256x256 fakeram_256x128 fakeram7_256x34 fakeregfile_128x64} {
  read_lef $platform/$name.lef
}
read_lef $::env(MONITOR_LEF)
read_def $::env(DEF_FILE)

# The share of each layer that the global route holds back (flow/config.mk).
set adjustment $::env(LAYER_ADJUSTMENT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin of a net as a point: a cell's centre, a macro pin's shape, a port.
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend points [list [centre [$iterm getBBox]] [$iterm isOutputSignal]]
    } else {
      lappend points [list [centre [$inst getBBox]] [$iterm isOutputSignal]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [list [centre [$bterm getBBox]] [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  return $points
}

# Vertical routing layers from the lowest that the global route uses up to
# its highest, with their tracks across the mouth.
proc vertical_tracks {x0 x1} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set total 0
  set parts {}
  foreach name $::env(ROUTING_LAYERS) {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] ne "VERTICAL"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no track grid on $name"
    }
    set count 0
    foreach x [$grid getGridX] {
      if {$x >= $x0 && $x < $x1} {
        incr count
      }
    }
    lappend parts "$name $count"
    incr total $count
  }
  return [list $total $parts]
}

set pairs 0
foreach bank {0 1 2 3} {
  set halves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string first "u_filter.u_band_buffers.g_half" [$inst getName]] == 0
        && [string first "g_bank\\\[$bank\\\].u_sram." [$inst getName]] >= 0} {
      lappend halves $inst
    }
  }
  if {[llength $halves] != 2} {
    error "band pair $bank: [llength $halves] halves found"
  }
  set halves [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $halves]
  set x0 [[[lindex $halves 0] getBBox] xMax]
  set x1 [[[lindex $halves 1] getBBox] xMin]
  set mouth [[[lindex $halves 0] getBBox] yMin]

  set down 0
  set up 0
  set down_registers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set inside 0
    set below 0
    set driver_inside 0
    set driver_register 0
    foreach point [net_points $net] {
      lassign $point xy output
      lassign $xy x y
      if {$y >= $mouth && $x >= $x0 && $x <= $x1} {
        incr inside
        if {$output} {
          set driver_inside 1
        }
      } elseif {$y < $mouth} {
        incr below
      }
    }
    if {$inside == 0 || $below == 0} continue
    if {$driver_inside} {
      incr down
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
          incr down_registers
        }
      }
    } else {
      incr up
    }
  }
  lassign [vertical_tracks $x0 $x1] tracks parts
  set usable [expr {int($tracks * (1.0 - $adjustment))}]
  puts [format "channel %d: x %.2f to %.2f um, mouth at y %.2f um: %d nets cross it, %d down out of the channel (%d from registers) and %d up into it; %d vertical tracks (%s), %d of them after the global route's adjustment of %.0f%%" \
    $bank [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$mouth / double($dbu)}] \
    [expr {$down + $up}] $down $down_registers $up $tracks [join $parts {, }] $usable [expr {100 * $adjustment}]]
  incr pairs
}
if {$pairs != 4} {
  error "$pairs band pairs read, not 4"
}
