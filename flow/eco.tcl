source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] final_budgets.tcl]
set started [clock seconds]

# DESIGN
# The routed layout of the base variant; results go to this variant's folder.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
load_modes
free_delay_cells
set block [ord::get_db_block]

# PARASITICS
# ASAP7 has one set of RC rules, so one SPEF serves every corner.
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  read_spef $::env(ECO_SPEF)
} else {
  read_spef [extract_as_signoff [file rootname $::env(ECO_INPUT)].def $::env(RESULTS_DIR)/signoff_extraction]
}
budgets_by_corner
report_stage 6_0_eco_input

# Each net's pins, to find afterwards the nets whose wiring no longer fits.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# PORT BUFFERS
# The repair after the clock tree may take a port's buffer for an inner one
# and remove it: on r21 the input prev_valid met a NAND2 with no buffer
# between, and sign-off's port_buffers item failed. Every missing port buffer
# is put back here, as after global placement, and every port buffer is kept
# through the repair below.
set port_buffer_fixed 1
source [file join [file dirname [info script]] port_buffers.tcl]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [port_buffer_is_buffer [lindex $iterms 0]]} {
    set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
  }
}

# REPAIR
remove_fillers
global_route -start_incremental

# SCAN ENABLE SLEW
# The scan enable tree is built on placed wires before the clock tree and is
# then kept. On r26's routed wires its last nets reached 347.5 ps at SS
# against the 320 ps limit (18 pins), so its slew is repaired here against
# the extracted wires, with scan_en free of its case value and the tree's
# cells free, and the tree is kept again after. The port's buffer stays.
proc scan_enable_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend cells {*}[scan_enable_cells [$pin getNet]]
      }
    }
  }
  return $cells
}

set scan_port_net [[$block findBTerm scan_en] getNet]
set scan_port_buffer [[lindex [$scan_port_net getITerms] 0] getInst]
set scan_tree [lrange [scan_enable_cells $scan_port_net] 1 end]
foreach inst $scan_tree {
  $inst setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set scan_tree [scan_enable_cells $scan_port_net]
foreach inst $scan_tree {
  $inst setDoNotTouch 1
}
utl::info FLW 720 "scan_en tree after the ECO's slew repair: [llength $scan_tree] cells kept"

set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing_helper

# Only new and resized cells move; the others are locked while the rows are
# legalized.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    dict set locked $name 1
  } else {
    incr changed
  }
}
detailed_placement
foreach name [dict keys $locked] {
  [$block findInst $name] setPlacementStatus PLACED
}

# REROUTE
# A net loses its wires and is routed again if its pins changed, or if one of
# its cells is new, resized or moved.
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $locked [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 720 "ECO: $changed cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1

# KEEP-OUTS
# The obstructions of grt_pre.tcl, at the rails' via pads and over the
# monitor's supply openings, served the routers only.
set removed 0
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
  incr removed
}
utl::info FLW 741 "$removed keep-outs removed"

# FILL AND OUTPUT
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 721 "ECO run time [expr {[clock seconds] - $started}] s"
