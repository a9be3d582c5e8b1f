# HAND-OFF VIEWS
# Writes one of the block's views for chip integration from the final
# database; HANDOFF_VIEW says which:
#   model     the timing model of one corner (HANDOFF_CORNER: ss, tt or ff),
#             with only that corner's Liberty loaded. With several corners
#             loaded, a fast model takes the slow corner's clock-to-output
#             and hides hold misses at the chip level. Its constraints have
#             no set_driving_cell, which would be counted into every arc.
#   abstract  the LEF abstract and the netlist.
#   sdc       the constraints of one mode (HANDOFF_MODE) as the timer
#             resolved them, with the port budgets as numbers.
# Other inputs: HANDOFF_DB (final database), HANDOFF_SPEF (its parasitics),
# HANDOFF_LIBS (Liberty files of the corner), HANDOFF_SDC and HANDOFF_DIR.
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(HANDOFF_DB)

switch $view {
  model {
    set corner $::env(HANDOFF_CORNER)
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name havelock_tdr_$corner $out/havelock_tdr_$corner.lib
    puts "NOTE handoff: wrote $out/havelock_tdr_$corner.lib"
  }
  abstract {
    # Each layer that the block uses is obstructed over the whole block, so
    # that the chip routes over it only on the layers that it leaves free.
    write_abstract_lef -bloat_occupied_layers $out/havelock_tdr.lef
    write_verilog $out/havelock_tdr.v
    puts "NOTE handoff: wrote $out/havelock_tdr.lef and $out/havelock_tdr.v"
  }
  sdc {
    set mode $::env(HANDOFF_MODE)
    foreach lib $::env(HANDOFF_LIBS) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $out/havelock_tdr_$mode.sdc
    puts "NOTE handoff: wrote $out/havelock_tdr_$mode.sdc"
  }
  default {
    puts "Error: HANDOFF_VIEW is '$view', not model, abstract or sdc"
    exit 1
  }
}
