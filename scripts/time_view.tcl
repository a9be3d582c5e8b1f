# One corner timed from files alone, for check_view_timing.py, which sets
# the TIMING_ variables and reads the WORST and PORT lines.
proc fail {text} {
  puts "FAIL time view: $text"
  exit 1
}

# DESIGN
foreach lib $::env(TIMING_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "cannot read $lib: $message"
  }
}
if {[catch {read_verilog $::env(TIMING_VERILOG)} message]} {
  fail "cannot read $::env(TIMING_VERILOG): $message"
}
if {![link_design $::env(TIMING_TOP)]} {
  fail "cannot link $::env(TIMING_TOP)"
}

# CONSTRAINTS AND PARASITICS
# The SPEF is read before and after the constraints, as the sign-off
# session does, because a later set_load does not reach nets whose reduced
# model an SDC has already asked for.
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
}
if {[catch {read_sdc $::env(TIMING_SDC)} message]} {
  fail "cannot read $::env(TIMING_SDC): $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$spef ne ""} {
  read_spef $spef
  report_parasitic_annotation
}

# FIGURES
proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

puts "WORST max [ps [sta::worst_slack_cmd max]]"
puts "WORST min [ps [sta::worst_slack_cmd min]]"

foreach name [expr {[info exists ::env(TIMING_PORTS)] ? $::env(TIMING_PORTS) : {}}] {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    fail "port $name not found"
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
      # A set_max_delay from an asynchronous input is no clocked path of
      # the port, and a model holds none.
      if {[$end is_unconstrained] || [$end is_path_delay]} continue
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "PORT $name $check [expr {$worst eq "" ? "none" : [ps $worst]}]"
  }
}
