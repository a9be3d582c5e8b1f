set mode $::env(MODE)
set corner $::env(CORNER)
set label "$mode $corner"

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# The monitor's clock-to-output lies between 40 and 200 ps and each view holds
# one end, so setup is timed with the slow view and hold with the fast one,
# both on this corner's cells.
define_corners setup hold
foreach lib $::env(CORNER_LIB_FILES) {
  if {[string match *aging_monitor* [file tail $lib]]} continue
  read_liberty -corner setup $lib
  read_liberty -corner hold $lib
}
read_liberty -corner setup $::env(MONITOR_SLOW_LIB)
read_liberty -corner hold $::env(MONITOR_FAST_LIB)
read_def $::env(DEF_FILE)

# PARASITICS
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  read_spef -corner setup $::env(SPEF_FILE)
  read_spef -corner hold $::env(SPEF_FILE)
  puts "NOTE $label: extracted parasitics, propagated clocks"
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  puts "NOTE $label: placed design, parasitics estimated from placement, ideal clocks"
}

# MONITOR PINS
set inputs {}
set outputs {}
foreach pin [get_pins u_monitor/*] {
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    lappend outputs $pin
  } elseif {$direction eq "input" && ![get_property $pin is_register_clock]} {
    lappend inputs $pin
  }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  puts "FAIL $label: u_monitor has [llength $inputs] data inputs and [llength $outputs] outputs"
  exit 1
}

# Inputs that a case analysis holds constant have no paths.
set held 0
foreach pin $inputs {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr held
  }
}

# With scan_en held at 1 a scan flop's D input is not timed, so paths from
# the monitor's outputs may all end unconstrained there.
proc scan_captured {select} {
  set paths [find_timing_paths {*}$select -unconstrained -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 0
  }
  foreach path $paths {
    set end [get_property $path endpoint]
    set flop [get_cells -of_objects $end]
    set enable [get_pins -quiet -of_objects $flop -filter "lib_pin_name == SE"]
    if {[get_property $end lib_pin_name] ne "D" || [llength $enable] != 1
        || [sta::pin_sim_logic_value [lindex $enable 0]] ne "1"} {
      return 0
    }
  }
  return 1
}

# CHECKS
set failures 0
foreach {check side sta_corner} {setup max setup hold min hold} {
  foreach {direction pins} [list "out of" $outputs into $inputs] {
    set select [list [expr {$direction eq "into" ? "-to" : "-through"}] $pins -path_delay $side -corner $sta_corner]
    set paths [find_timing_paths {*}$select -group_path_count 1 -endpoint_path_count 1]
    set item "$label $check $direction the monitor"
    if {[llength $paths] == 0} {
      if {$direction eq "into" && $held == [llength $inputs]} {
        puts "PASS $item: no path, every input is held constant"
      } elseif {$direction eq "out of" && [scan_captured $select]} {
        puts "PASS $item: no timed path, the outputs reach only data inputs of scan flops that shift"
      } else {
        puts "FAIL $item: no timed path"
        incr failures
      }
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set slack [get_property $worst slack]
    set route "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
    if {$slack < 0} {
      puts "FAIL $item: slack [format %.1f $slack] ps, $route"
      report_checks {*}$select -format full
      incr failures
    } else {
      puts "PASS $item: slack [format %.1f $slack] ps, $route"
    }
  }
}

if {$failures > 0} {
  exit 1
}
