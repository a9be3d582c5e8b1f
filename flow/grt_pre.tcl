source [file join [file dirname [info script]] timing.tcl]

# The repairs on the global routes time both modes and may use delay cells.
load_modes
free_delay_cells

# KEEP-OUTS AT THE RAILS' VIA PADS
# The rails' via stacks put pads across the tracks on M3 (0.142 by 0.034 um)
# and pads off the tracks on M4. The rule deck asks 25 nm from an M3 edge of
# 36 nm or less to a longer one, and 40 nm between M4 line ends on one track
# or on adjacent ones, where the router keeps 18 and 24 nm from the grid's
# shapes and lets a wire on the next track end beside a pad's end.
# Obstructions 7 nm round each M3 pad, and 40 nm beyond each end and 24 nm
# beside each M4 pad, make up the difference. The ECO removes them once it
# has routed. Stacks over the memories and the monitor are left out, since
# no signal wire runs there and a keep-out could reach a pin.
set block [ord::get_db_block]
set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set grow {M3 {7 7} M4 {40 24}}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keep_outs 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set over_block 0
      foreach outline $blocks {
        lassign $outline left bottom right top
        if {[$sbox xMax] > $left && [$sbox xMin] < $right && [$sbox yMax] > $bottom && [$sbox yMin] < $top} {
          set over_block 1
          break
        }
      }
      if {$over_block} continue
      foreach pad [$sbox getViaBoxes] {
        set layer [$pad getTechLayer]
        if {![dict exists $grow [$layer getName]]} continue
        lassign [dict get $grow [$layer getName]] dx dy
        set dx [expr {round($dx * $nm)}]
        set dy [expr {round($dy * $nm)}]
        odb::dbObstruction_create $block $layer \
          [expr {[$pad xMin] - $dx}] [expr {[$pad yMin] - $dy}] \
          [expr {[$pad xMax] + $dx}] [expr {[$pad yMax] + $dy}]
        incr keep_outs
      }
    }
  }
}
utl::info FLW 740 "$keep_outs keep-outs at the rails' via pads on M3 and M4"

# MONITOR SUPPLY OPENINGS
# The monitor's LEF leaves M4 to M6 open over its supply pins for the grid's
# via stacks, which fill only part of each opening, and no signal may run
# over the monitor on M1 to M5. Obstructions on M4 and M5 close each
# opening: the pin's bars and 96 nm round them, up to the monitor's north
# edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aging_monitor"} {
    set monitor $inst
  }
}
set tech [[ord::get_db] getTech]
set margin [expr {round(96 * $nm)}]
set top [[$monitor getBBox] yMax]
set openings 0
foreach iterm [$monitor getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} continue
  set pin [$iterm getBBox]
  foreach layer_name {M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] [expr {[$pin xMax] + $margin}] $top
    incr openings
  }
}
utl::info FLW 743 "$openings keep-outs over the monitor's supply openings"
