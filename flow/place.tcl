# Global placement

source $::env(FLOW_DIR)/load.tcl
load_checkpoint scan_swap

# Place for timing and routes around the fixed pins and macros
global_placement -timing_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

save_checkpoint global_place
