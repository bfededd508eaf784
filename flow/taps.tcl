source [file dirname [info script]]/settings.tcl
load_design $build_dir/grid.odb

# TAPS
# Endcaps close every row, including the short rows in the pin channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_stage taps
save_design taps
