set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# Instances of one master, in name order, so that lanes, banks and halves
# come in the order that their generate loops give them.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Lower-left corner in core coordinates. x snaps down to the site. y snaps
# down to the memory supply pitch of 0.384 um (eight M4 tracks), which puts
# every memory pin on a track and every memory's supply bars at the same
# place against the M8 straps (pdn.tcl); the monitor snaps to the M4 track.
set ::memory_y_grid 0.384
proc put {name x y orient {y_grid 0.384}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054 + double([$core xMin]) / $dbu}]
  set y [expr {floor($y / $y_grid + 1e-6) * $y_grid + double([$core yMin]) / $dbu}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Pitches round up to whole sites, so that snapped neighbours never overlap.
proc whole_sites {length} {
  return [expr {ceil($length / 0.054 - 1e-6) * 0.054}]
}

proc master_size {master} {
  set m [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$m getWidth]) / $dbu}] [expr {double([$m getHeight]) / $dbu}]]
}

# CHANNELS
# A channel holds the read registers of the memories whose pins face it and
# up to five hold buffers on each of their inputs. Past the 2 um row halo on
# either side it needs at least 8.4 um of rows, which every supply net
# crosses (tapcell.tcl).
#   warp pair:    2 x (52 inputs x 5 + 39 registers) = 600 cells, about
#                 100 um2 along 166 um, so the 8.4 um of rows suffice.
#   band pair:    2 x (266 inputs x 5 + 256 registers) = 3,200 cells, about
#                 520 um2 along 84 um, which is 12 um of rows at half density.
#   reorder:      one column's 138 inputs x 5 + 128 registers = 820 cells,
#                 about 130 um2 along 168 um.
set warp_channel 14.04
set band_channel 16.2
set reorder_channel 14.04

# Memories side by side stand at least 0.072 um apart, rounded up to whole
# sites. Their M4 obstructions cover the whole macro, and the router takes
# them as wide metal, whose spacing to any M4 shape is 0.072 um in the
# technology's spacing table. At 0.028 to 0.068 um apart (warp, band and row
# buffer neighbours) the router's check marked every such pair.
set side_gap 0.072

# Memories stacked in a column stand at least one M4 track apart. Abutted,
# the wire into the lowest pin of the upper memory came within 0.048 um of
# the lower one's obstruction, which as wide metal needs 0.072 um. The
# column's pitch rounds up to the memory supply pitch.
proc stack_pitch {height} {
  return [expr {ceil(($height + 0.048) / $::memory_y_grid - 1e-6) * $::memory_y_grid}]
}

# INPUT REORDER, WEST
# Two columns of two banks against the west edge, pins facing east.
lassign [master_size fakeram_256x128] reorder_w reorder_h
set reorder [instances_of fakeram_256x128]
set column_pitch [whole_sites [expr {$reorder_w + $reorder_channel}]]
foreach name $reorder index {0 1 2 3} {
  put $name [expr {($index / 2) * $column_pitch}] [expr {($index % 2) * [stack_pitch $reorder_h]}] MY
}
set lanes_west [whole_sites [expr {$column_pitch + $reorder_w}]]

# WARP WINDOW, SOUTH-EAST
# Mirrored pairs face a shared channel. Lane 0 takes the two western pairs.
lassign [master_size fakeram7_2048x39] warp_w warp_h
set warp [instances_of fakeram7_2048x39]
set pair_w [whole_sites [expr {2 * $warp_w + $warp_channel + $side_gap}]]
set lanes_east [expr {floor(($core_w - 4 * $pair_w) / 0.054) * 0.054}]
foreach {west east} $warp pair {0 1 2 3} {
  set x [expr {$lanes_east + $pair * $pair_w}]
  put $west $x 0 MY
  put $east [expr {$x + $warp_w + $warp_channel}] 0 R0
}

# ROW BUFFERS, SOUTH-CENTRE
# Two stacks back to back between the lanes. Lane 0 faces west and lane 1 east.
lassign [master_size fakeram7_256x34] row_w row_h
set rows [instances_of fakeram7_256x34]
set middle [expr {floor(($lanes_west + $lanes_east) / 2 / 0.054) * 0.054}]
foreach name [lrange $rows 0 3] level {0 1 2 3} {
  put $name [expr {$middle - [whole_sites [expr {$row_w + $side_gap}]]}] [expr {$level * [stack_pitch $row_h]}] R0
}
foreach name [lrange $rows 4 7] level {0 1 2 3} {
  put $name $middle [expr {$level * [stack_pitch $row_h]}] MY
}

# MONITOR
# In lane 1 beside the row filter, 60 um up from the south edge. Its VDD pin
# goes under a VDD strap on M9, whose centres lie 4.36 um from the core edge
# every 6.72 um (pdn.tcl, VSS at 1.0 um and VDD half a pitch on); the VSS pin
# then falls under a VSS strap. At 5.16 both pins sat 0.8 um off centre. Its halo
# is a hard placement blockage, which also keeps taps and rows out.
set monitor_halo 5.0
set monitor [lindex [instances_of aging_monitor] 0]
lassign [master_size aging_monitor] monitor_w monitor_h
set lane1_west [whole_sites [expr {$middle + $row_w}]]
set centred [expr {($lane1_west + $lanes_east - $monitor_w) / 2}]
set vdd_box [lindex [[lindex [[[[ord::get_db] findMaster aging_monitor] findMTerm VDD] getMPins] 0] getGeometry] 0]
set vdd_pin_centre [expr {([$vdd_box xMin] + [$vdd_box xMax]) / 2.0 / $dbu}]
set monitor_x [expr {4.36 - $vdd_pin_centre + 6.72 * round(($centred + $vdd_pin_centre - 4.36) / 6.72)}]
put $monitor $monitor_x 60.0 R0 0.048
set box [[$block findInst $monitor] getBBox]
set margin [expr {round($monitor_halo * $dbu)}]
odb::dbBlockage_create $block \
  [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]

# BAND BUFFERS, NORTH
# Pairs of bank b of both halves face a shared channel, which carries that
# bank's write data to both.
lassign [master_size fakeram7_256x256] band_w band_h
set band [instances_of fakeram7_256x256]
set band_y [expr {floor(($core_h - $band_h) / $::memory_y_grid + 1e-6) * $::memory_y_grid}]
set band_pitch [whole_sites [expr {2 * $band_w + $band_channel + $side_gap}]]
foreach bank {0 1 2 3} {
  set x [expr {$bank * $band_pitch}]
  put [lindex $band $bank] $x $band_y MY
  put [lindex $band [expr {$bank + 4}]] [expr {$x + $band_w + $band_channel}] $band_y R0
}

# BAND FOOT
# The band words run along the foot of the band row: each bank's write data
# from the band writer and both halves' read data to phase B, 768 wires a
# channel. Over a memory they have M6 alone, so a strip of rows under the
# band row is kept clear of memories and, by a soft blockage, of cells from
# global placement, leaving its M2 to M4 to them. r13's global route
# overflowed by 1,027 tracks there, 357 of them over the register file, which
# then touched the band row. A strip of 10.8 um left 115 tracks over at the
# foot of the third channel (r15), and the strip's rows carry about 46 free
# tracks a micron, so it is 16.2 um. A blockage that capped the density
# instead of a soft one failed the placement check on the taps beneath it.
#
# Under each band channel the foot stays open to the placer for the bank's
# read select stage (REGIONS below), over the channel and two
# channel widths to either side.
set band_foot 16.2
set select_reach [expr {2 * $band_channel}]
set foot_low [expr {[$core yMin] / double($dbu) + $band_y - $band_foot}]
set foot_high [expr {[$core yMin] / double($dbu) + $band_y}]
set foot_west [expr {[$core xMin] / double($dbu)}]
foreach bank {0 1 2 3} {
  set channel_west [expr {[$core xMin] / double($dbu) + $bank * $band_pitch + $band_w}]
  create_blockage -region [list $foot_west $foot_low [expr {$channel_west - $select_reach}] $foot_high] -soft
  set foot_west [expr {$channel_west + $band_channel + $select_reach}]
}
create_blockage -region [list $foot_west $foot_low [expr {[$core xMax] / double($dbu)}] $foot_high] -soft

# COLUMN STATE
# Below the band foot, above lane 0, next to the down chain.
lassign [master_size fakeregfile_128x64] state_w state_h
set state [lindex [instances_of fakeregfile_128x64] 0]
put $state [expr {$lanes_west + $reorder_channel}] [expr {$band_y - $band_foot - $state_h}] R0

# REGIONS
source [file join [file dirname [info script]] regions.tcl]
