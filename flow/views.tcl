set flow_dir [file normalize [file dirname [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set rcx_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(KIT_DIR)]} { set rcx_rules $::env(KIT_DIR)/rcx_patterns.rules }
set view_dir $build_dir/views
set corner $::env(VIEW_CORNER)
set_thread_count 6
file mkdir $view_dir

# LIBRARIES
# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output of the SRAM and the flops.
set process [dict get {slow SS fast FF} $corner]
source $platform_dir/liberty_suppressions.tcl
foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_*.lib*]] {
  read_liberty $path
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $build_dir/final.odb

# CONSTRAINTS
# The views are written without the SDC's driving cells, because a timing
# model counts the clock port's driver into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source $project_root/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/pawpaw_cpe_$corner.spef
read_spef $view_dir/pawpaw_cpe_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -library_name pawpaw_cpe_$corner -cell_name pawpaw_cpe $view_dir/pawpaw_cpe_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pawpaw_cpe.lef
  set fill_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller]} { lappend fill_masters [$master getName] }
    }
  }
  write_verilog -remove_cells $fill_masters $view_dir/pawpaw_cpe.v
  write_sdc -no_timestamp $view_dir/pawpaw_cpe.sdc
}
