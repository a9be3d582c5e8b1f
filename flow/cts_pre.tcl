set block [ord::get_db_block]

# ROUTER SETTINGS
# The router's own settings, if the tool layer gives any; the database keeps
# them for the later steps.
if {[info exists ::env(ROUTER_HOOK_TCL)]} {
  source $::env(ROUTER_HOOK_TCL)
}

# CLOCK WIRES
# The platform's clock wire value (51 ohm/um) is far above that of M5 and the
# layers over it, where the tree is routed.
set_wire_rc -clock -layer M5

# SCAN ENABLE
# scan_en is constant in both modes, so the repairs see no slew on its tree
# and sized its buffers down to delay cells, whose pins then saw 500 ps of
# slew at sign-off (limit 320). The tree is repaired here with the enable
# free, with a margin for the routes to come, and its cells are kept from
# then on.

# The buffers and inverters of the tree below a net, and the most loads that
# any of its nets drives.
proc scan_tree {net} {
  set cells {}
  set loads 0
  set widest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [scan_tree [$pin getNet]] below below_widest
        lappend cells {*}$below
        set widest [expr {max($widest, $below_widest)}]
      }
    }
  }
  return [list $cells [expr {max($loads, $widest)}]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN) -cap_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
lassign [scan_tree $scan_enable] scan_cells scan_fanout
foreach inst $scan_cells {
  $inst setDoNotTouch 1
}
if {$scan_fanout > $::env(SCAN_ENABLE_MAX_FANOUT)} {
  utl::error FLW 710 "scan_en drives $scan_fanout loads from one net; it has no tree"
}
utl::info FLW 711 "scan_en tree: [llength $scan_cells] cells kept, at most $scan_fanout loads a net"

# MACRO CLOCK PINS
# The tree builder would give the memories and the monitor a macro tree of
# their own, clocked well before the registers, and hold into the memories
# would then need thousands of buffers. Their clock pins come off here and
# go back onto the register tree once it is built.
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  foreach pin [get_lib_pins -of_objects $cell -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clocks [list [$inst getName] [get_name $pin] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 712 "Macro clock pins off the tree: [llength $::macro_clocks]"
