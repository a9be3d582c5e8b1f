# MEMORY STACKS BESIDE SIGNAL PINS
# A memory's supply bars begin 24 nm past its signal pins, and some pins lie
# on a bar's track. Where an M9 strap crosses a memory's pin edge, the stack
# on such a bar puts its M4 pad within 40 nm of the pin's end, less than the
# rule deck's spacing for line ends on one track or on adjacent tracks. Those
# stacks are removed with their pads on M5 to M8; the memory keeps its
# stacks under the other straps.
set block [ord::get_db_block]
set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set line_end [expr {round(40 * $nm)}]
set track [expr {round(48 * $nm)}]
set reach [expr {round(40 * $nm)}]

proc axis_gap {low_a high_a low_b high_b} {
  return [expr {max(0, max($low_a - $high_b, $low_b - $high_a))}]
}

set memories {}
foreach inst [$block getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box dx] > 0} {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set outline [$inst getBBox]
  lappend memories [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] $pins]
}

set stacks {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      foreach memory $memories {
        lassign $memory left bottom right top pins
        if {[$sbox xMin] < $left || [$sbox xMax] > $right || [$sbox yMin] < $bottom || [$sbox yMax] > $top} continue
        foreach pad [$sbox getViaBoxes] {
          if {[[$pad getTechLayer] getName] ne "M4"} continue
          foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {[axis_gap [$pad xMin] [$pad xMax] $x0 $x1] < $line_end
                && [axis_gap [$pad yMin] [$pad yMax] $y0 $y1] < $track} {
              lappend stacks [list $swire [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
              break
            }
          }
        }
        break
      }
    }
  }
}

# Every via and pad of the stack lies within 40 nm of its M4 pad; the straps
# reach further and stay.
set removed 0
foreach stack $stacks {
  lassign $stack swire x0 y0 x1 y1
  foreach sbox [$swire getWires] {
    if {[$sbox xMin] >= $x0 - $reach && [$sbox xMax] <= $x1 + $reach
        && [$sbox yMin] >= $y0 - $reach && [$sbox yMax] <= $y1 + $reach} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
utl::info FLW 742 "[llength $stacks] memory stacks beside signal pins removed ($removed shapes)"
