set block [ord::get_db_block]

# The rails on the core's top and bottom edges lose their via stacks, which
# would reach past the core, so the outermost rows are dropped.
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    odb::dbRow_destroy $row
  }
}

# Row pieces shorter than this may miss the M9 straps of one net.
set shortest_row 8.4

# Cut the rows under every hard placement blockage, the monitor's halo among
# them, so that neither taps nor cells can land there.
proc cut_rows_under {box shortest} {
  set block [ord::get_db_block]
  set least [expr {round($shortest * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax]} continue
    if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} continue
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$bbox yMin]
    set west_sites [expr {([$box xMin] - [$bbox xMin]) / $step}]
    set east_x [expr {[$bbox xMin] + (([$box xMax] - [$bbox xMin] + $step - 1) / $step) * $step}]
    set east_sites [expr {([$bbox xMax] - $east_x) / $step}]
    set west_x [$bbox xMin]
    odb::dbRow_destroy $row
    if {$west_sites * $step >= $least} {
      odb::dbRow_create $block ${name}_west $site $west_x $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites * $step >= $least} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    cut_rows_under [$blockage getBBox] $shortest_row
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 2 \
  -row_min_width $shortest_row
