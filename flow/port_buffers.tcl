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

set left {}
foreach bterm [port_buffer_scan $block $clock_ports] {
  lappend left [$bterm getName]
}
if {[llength $left] > 0} {
  puts "Error: port buffers: still no buffer on [join $left {, }]"
  exit 1
}
