# MODES
# Every repair after the tree times the functional and the shift mode at both
# corners, so that the hold buffers on the scan paths are kept and repaired
# with the rest. The first set_mode drops what the stage loaded, and the
# functional constraints are read again, so their port budgets follow the tree
# as it now stands.
proc load_modes {} {
  set ::clock_tree_built 1
  set_mode func
  read_sdc $::env(FLOW_SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
  set_mode func
}

# DELAY CELLS
# The platform's *xp* pattern also bars the HB delay cells, and hold into the
# memories (50 ps at every corner) then took several BUFx2 an input where one HB
# serves: freeing them halved the hold buffers after the tree. The patterns
# are replaced by the names that they match, less the HB cells, because the
# global route step applies DONT_USE_CELLS again just before its repairs.
proc free_delay_cells {} {
  set barred {}
  foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
      set name [get_name $cell]
      if {![string match HB* $name]} {
        lappend barred $name
      }
    }
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $barred]
  unset_dont_use [get_lib_cells */HB*]
}

proc scene_names {} {
  return [lmap scene [get_scenes *] {get_name $scene}]
}

# Worst slack, total negative slack and failing endpoints of one scene. An
# endpoint counts once, at its worst slack over the path groups.
proc scene_slack {scene side} {
  set worst ""
  with_output_to_variable summary {report_checks -path_delay $side -scenes $scene -format slack_only}
  foreach line [split $summary "\n"] {
    if {[regexp {^\S.*\s(-?[0-9.]+|INF)$} $line -> slack] && $slack ne "INF"} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }

  set failing {}
  with_output_to_variable ends {report_checks -path_delay $side -scenes $scene -format end \
    -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1}
  foreach line [split $ends "\n"] {
    if {[regexp {^(\S+).*\s(-[0-9.]+) \(VIOLATED\)$} $line -> end slack]} {
      if {![dict exists $failing $end] || $slack < [dict get $failing $end]} {
        dict set failing $end $slack
      }
    }
  }
  set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  return [list $worst $total [dict size $failing]]
}

# Cells without fill, decap and taps, their area, the area with taps and
# macros, and the utilization as sign-off counts it (that over the core).
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set used [expr {$used + $size}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr count
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $count $area $used [expr {100.0 * $used / $core_area}]]
}

# FIGURES
# One line a figure, in ps and um2, read by the run summary.
proc report_stage {stage} {
  set out [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
  foreach scene [scene_names] {
    foreach {check side} {setup max hold min} {
      lassign [scene_slack $scene $side] worst total failing
      if {$worst eq ""} {
        set worst INF
      }
      puts $out "$check $scene worst $worst total [format %.1f $total] failing $failing"
    }
  }
  lassign [cell_figures] count area used utilization
  puts $out "cells $count"
  puts $out "cell_area [format %.1f $area]"
  puts $out "design_area [format %.1f $used]"
  puts $out "utilization [format %.1f $utilization]"
  close $out
  puts [exec cat $::env(REPORTS_DIR)/${stage}_figures.rpt]
}
