source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Each memory and the monitor get a leaf buffer of their own beside the clock
# pin, fed from the net that feeds the leaf passing nearest that pin. Its
# latency is then that of the registers around the macro. Leaves are looked
# for only below the net that clocked the macro before the tree and never past
# a clock gate, so gated memories stay gated. Hung on a leaf net directly, a
# memory's 25 fF clock pin at the end of a long branch saw 130 ps of slew and
# arrived 55 ps after the leaf's registers.
proc tree_leaves {net inverted} {
  set leaves {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
    incr buffers
    set flip [expr {$inverted ^ [string match *INV* $master]}]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend leaves {*}[tree_leaves [$pin getNet] $flip]
      }
    }
  }
  # A net that also drives buffers is a trunk, whose wire spans the die.
  if {$buffers == 0 && !$inverted} {
    lappend leaves $net
  }
  return $leaves
}

# Distance from a point to the nearest pin of a net, in database units.
proc net_distance {net x y} {
  set nearest 1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set nearest [expr {min($nearest, $gap)}]
  }
  return $nearest
}

# The net at the input of the leaf's driver, or the leaf itself under a gate.
proc feeding_net {leaf} {
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        return [$pin getNet]
      }
    }
  }
  return $leaf
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach entry $::macro_clocks {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  set leaves [tree_leaves $root 0]
  if {[llength $leaves] == 0} {
    set leaves [list $root]
  }

  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [lindex [lsort -real -index 1 [lmap net $leaves {list $net [net_distance $net $x $y]}]] 0 0]

  set buffer [odb::dbInst_create $block $buffer_master macro_clkbuf_$index]
  set net [odb::dbNet_create $block macro_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [feeding_net $leaf]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells macro_clkbuf_$index]
  incr index
}
utl::info FLW 713 "Macro clock pins on leaf buffers of their own: $index"
detailed_placement

# TIMING REPAIR
# The tree is built, so the port budgets can count from the mean arrival.
load_modes
free_delay_cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set clock_report $::env(REPORTS_DIR)/4_cts_clock.rpt
tee -file $clock_report -quiet {report_clock_skew -setup}
tee -file $clock_report -quiet -append {report_clock_skew -hold}
tee -file $clock_report -quiet -append {report_clock_latency}
report_stage 4_cts
