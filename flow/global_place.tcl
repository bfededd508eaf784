source [file dirname [info script]]/settings.tcl
load_design $build_dir/scan_swap.odb

# GLOBAL PLACEMENT
global_placement -density 0.62 -timing_driven -routability_driven -pad_left 1 -pad_right 1

global_connect
estimate_parasitics -placement
report_stage global_place
save_design global_place
