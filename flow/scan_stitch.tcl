set block [ord::get_db_block]
set chain_count 16

# FIRST PLACEMENT
# The pins are fixed already, so the flow placed nothing before this step.
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density $::env(PLACE_DENSITY)
}

# SCAN FLOPS BY DOMAIN
set ring_names [lmap cell [all_registers -clock ring_clk -cells] {get_full_name $cell}]
set ring {}
set core {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set location [$inst getLocation]
  set entry [list $inst [lindex $location 0] [lindex $location 1]]
  # The database escapes the brackets that the timer's names carry bare.
  if {[string map {\\ {}} [$inst getName]] in $ring_names} {
    lappend ring $entry
  } else {
    lappend core $entry
  }
}
set total [expr {[llength $ring] + [llength $core]}]

# Chain lengths differ by one at most; the ring registers count in the last.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set core_lengths [lreplace $lengths end end [expr {[lindex $lengths end] - [llength $ring]}]]

# STRIPES
# The core registers are cut into 16 stripes by x. Each chain runs up the
# west half of its stripe and back down the east half, so that it starts and
# ends at the south edge, where its ports are.
set core [lsort -integer -index 1 $core]
set chains {}
set start 0
foreach length $core_lengths {
  set stripe [lrange $core $start [expr {$start + $length - 1}]]
  set half [expr {$length / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
  set start [expr {$start + $length}]
}

# A chain must not end on the first stage of a synchronizer.
proc settle_tail {chain} {
  for {set at [expr {[llength $chain] - 1}]} {$at > 0} {incr at -1} {
    if {![string match *.stage1* [[lindex $chain $at] getName]]} break
  }
  set tail [lindex $chain $at]
  return [concat [lreplace $chain $at $at] [list $tail]]
}

# NETS
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low; the tie cell goes with the old net.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# RING REGISTERS AND LOCKUP LATCH
# The ring_clk registers head the eastern chain. Their last one feeds a latch
# on the clock of the first core_clk register, open while that clock is low,
# so the shift value waits for the falling edge before it moves on. The
# crossing then ends at the latch's data input, a path that functional mode
# times as well.
set ring [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $ring]] {lindex $entry 0}]
set last [lindex $chains end]
if {[llength $ring] > 0} {
  set ring_tail [lindex $ring end]
  set core_head [lindex $last 0]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup]
  [$latch findITerm CLK] connect [[$core_head findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $ring_tail QN]
  set ring [concat $ring [list $latch]]
  set last [concat $ring $last]
}
set chains [lreplace $chains end end $last]

# STITCH
set ports_in {}
set ports_out {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ports_in scan_in\[$chain\]
  lappend ports_out scan_out\[$chain\]
}
set counts {}
foreach chain $chains port_in $ports_in port_out $ports_out {
  set chain [settle_tail $chain]
  set previous [port_net $port_in]
  set flops 0
  foreach inst $chain {
    if {[[$inst getMaster] getName] eq "DLLx1_ASAP7_75t_L"} {
      set previous [output_net $inst Q]
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr flops
  }
  drive_port $port_out $previous
  lappend counts $flops
}
utl::info FLW 704 "Scan chains: $counts"

# The constraints name the lockup latch, which exists only from here on.
read_sdc $::env(FLOW_SDC_FILE)
