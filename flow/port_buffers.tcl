# PORT BUFFERS AFTER GLOBAL PLACEMENT
# The flow buffers every port before global placement, but timing-driven
# placement drops buffers that it takes for inner ones, and in one layout it
# dropped the buffer of the input prev_valid, which then met a NAND2 with no
# buffer between (sign-off's port_buffers item). This step puts a buffer back
# on every data port that has lost its own, next to the port, and stops the
# flow if a port is still unbuffered afterwards. The clock inputs stay
# unbuffered, as the flow leaves them.
set port_buffer_cell BUFx3_ASAP7_75t_SL

proc port_buffer_is_buffer {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  return [expr {[string match "BUF*" $cell] || [string match "INV*" $cell] || [string match "HB*" $cell]}]
}

# The port's buffer is the net's only cell pin, and a buffer or an inverter:
# placement's own repair puts inverter pairs in place of port buffers, and
# either kind parts the port from the logic. After the clock tree a hold
# delay cell may stand next to the port, and parts it as well.
proc port_buffer_missing {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 0
  }
  if {[llength $iterms] == 1 && [port_buffer_is_buffer [lindex $iterms 0]]} {
    return 0
  }
  return 1
}

proc port_buffer_clock_ports {} {
  set names {}
  foreach clk [all_clocks] {
    foreach src [get_property $clk sources] {
      lappend names [get_full_name $src]
    }
  }
  return $names
}

proc port_buffer_scan {block clock_ports} {
  set missing {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[port_buffer_missing $bterm]} {
      lappend missing $bterm
    }
  }
  return $missing
}

set block [ord::get_db_block]
set clock_ports [port_buffer_clock_ports]
set added {}
foreach bterm [port_buffer_scan $block $clock_ports] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name port_input
  } else {
    # An output: the buffer drives the port alone.
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] \
      -location [list $x $y] -buffer_name port_output
  }
  lappend added $name
}
puts "NOTE port buffers: [llength $added] put back: $added"

# BUFFERS AT THEIR PINS
# Global placement pulls port buffers towards the logic (on r27 the buffers
# of 307 of 411 ports stood more than 15 um from their pins after placement),
# and the repair after the clock tree rebuffered ring_in[0] by an inverter
# 74 um from its pin. The port then drives a long wire, which the chip sees
# as the port's load, and which a timing model lumps into the pin's
# capacitance: the model of ring_in[0] read 9 to 11 ps of hold on the unsafe
# side of flat timing (runs/port_buffers.rst). Each port's buffer farther
# than port_buffer_reach from its pin is moved to the nearest point of the
# core, for detailed placement to legalise, and the buffer and the port's net
# are kept from every later repair, so that repairs buffer inside the block.
# On the routed layout (port_buffer_fixed set) nothing moves, and the ports
# whose buffers stand farther away are listed. Where rows near a pin are
# blocked, legalisation leaves a buffer farther off (up to 31.5 um on r28).
set port_buffer_reach 8.0
set moved 0
set far {}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $clock_ports $name] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![port_buffer_is_buffer [lindex $iterms 0]]} continue
  set inst [[lindex $iterms 0] getInst]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst_box [$inst getBBox]
  set centre_x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set centre_y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  if {abs($centre_x - $pin_x) + abs($centre_y - $pin_y) > $port_buffer_reach * $dbu + [$master getHeight]} {
    if {[info exists port_buffer_fixed]} {
      lappend far $name
    } else {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$net getName]]
}
puts "NOTE port buffers: $moved moved to their pins, [llength $far] left farther than $port_buffer_reach um: $far; every port buffer and port net kept from repairs"

set left {}
foreach bterm [port_buffer_scan $block $clock_ports] {
  lappend left [$bterm getName]
}
if {[llength $left] > 0} {
  puts "Error: port buffers: still no buffer on [join $left {, }]"
  exit 1
}
