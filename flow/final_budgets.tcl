# PORT BUDGETS BY CORNER
# Sign-off times each corner in a session of its own, and counts the port
# budgets from the register nearest that corner's mean clock arrival. Read
# with both corners loaded, the constraints take one register for all
# scenes, and under the router the memories' clock pins count among the
# registers: on r21e the budgets of core_clk counted from a register file's
# rclk, 9 ps later at FF than sign-off's register, so the flow read hold at
# the inputs 9 ps better than sign-off. Call budgets_by_corner once the
# parasitics are read, as sign-off does.

# The rising-edge register clock pins of a clock, less macros and clock
# gates, and the one whose arrival midway between early and late lies
# nearest their mean at the scene.
proc nearest_register {clock scene} {
  set pattern "($clock ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set gate 0
    foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} continue
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set at [string first $pattern $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $pattern]}] end] %f:%f early late] == 2} {
      lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register of $clock has an arrival at $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap {name time} $arrivals {list [expr {abs($time - $mean)}] $name}]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# The port delays of each mode are set again, the latest (-max) from the
# slow corner's register and the earliest (-min) from the fast one's, so
# that setup at the slow corner and hold at the fast one count as sign-off
# counts them.
proc budgets_by_corner {} {
  set folder [file join $::env(OBJECTS_DIR) budgets]
  file mkdir $folder
  foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
    set registers {}
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      dict set registers $name max [nearest_register $name $slow]
      dict set registers $name min [nearest_register $name $fast]
      utl::info FLW 730 "$mode: budgets of $name count from [dict get $registers $name max] (-max) and [dict get $registers $name min] (-min)"
    }
    set written [file join $folder $mode.sdc]
    write_sdc -mode $mode $written
    set handle [open $written]
    set lines [split [read $handle] \n]
    close $handle

    set_mode $mode
    set count 0
    foreach line $lines {
      if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin} $line -> kind clock]} continue
      regsub { -add_delay} $line {} line
      foreach side {max min} {
        if {[regexp { -(max|min) } $line -> given] && $given ne $side} continue
        set own $line
        if {![regexp { -(max|min) } $own]} {
          regsub { -clock } $own " -$side -clock " own
        }
        regsub {(-reference_pin \[get_pins \{)[^\}]+} $own "\\1[dict get $registers $clock $side]" own
        eval $own
        incr count
      }
    }
    utl::info FLW 731 "$mode: $count port delays set again"
  }
  set_mode func
}

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. Sign-off extracts with the
# platform's values, in ohms a cut, and so does the flow from here on.
proc set_via_resistance {} {
  set tech [[ord::get_db] getTech]
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set cuts 0
  foreach {line via kohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $handle]] {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
  close $handle
  if {$cuts == 0} {
    error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  utl::info FLW 732 "$cuts cut layers take the platform's via resistance"
}

# SIGN-OFF'S EXTRACTION
# The router's own extraction and sign-off's differ on the same layout: on
# r27 one timing session read SS hold +25.72 ps with the router's SPEF and
# +24.46 ps with sign-off's (runs/hold_agreement.rst). The flow's ECO and
# final figures therefore read parasitics that OpenROAD extracts from the
# layout's DEF with the platform's via resistance, as sign-off and the
# hand-off views do (flow/handoff_timing.tcl). Returns the SPEF's path.
set ::flow_scripts_dir [file normalize [file dirname [info script]]]
proc extract_as_signoff {def folder} {
  file mkdir $folder
  set log $folder/extract.log
  set ::env(HANDOFF_STEP) extract
  set ::env(HANDOFF_DEF) $def
  set ::env(HANDOFF_DIR) $folder
  set ::env(HANDOFF_RC) $::env(PLATFORM_DIR)/setRC.tcl
  set ::env(HANDOFF_RULES) $::env(RCX_RULES)
  set ::env(HANDOFF_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set script [file join $::flow_scripts_dir handoff_timing.tcl]
  if {[catch {exec timeout 3600 openroad -no_init -threads 1 -exit $script > $log 2>@1} message]} {
    error "extraction of $def failed: $message (see $log)"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {NOTE handoff: wrote} $text]} {
    error "extraction of $def wrote no SPEF (see $log)"
  }
  utl::info FLW 733 "parasitics of $def extracted as sign-off extracts them"
  return $folder/havelock_tdr.spef
}
