set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# CONSTRAINTS OFF
# The swap deletes every flop and makes it again under its name, and an
# exception bound to a deleted flop stays behind as a stale copy, which the
# stage's constraint writer then drops or writes twice. The first set_mode
# deletes the constraints that the stage loaded, and they are read again
# once the scan flops stand.
set_mode func

# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its
# name and nets, with SE on scan_en and SI left open for the stitch. The
# instance is made anew because the two masters differ in pins. The reset
# synchronizers (DFFASRHQN) stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 701 "No scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Any other plain flop would leave a hole in the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    utl::error FLW 702 "[$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 703 "Scan flops: $swapped"

# CONSTRAINTS ON
read_sdc $::env(FLOW_SDC_FILE)
