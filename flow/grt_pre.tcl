source [file join [file dirname [info script]] timing.tcl]

# The repairs on the global routes time both modes and may use delay cells.
load_modes
free_delay_cells
