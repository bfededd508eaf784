source [file dirname [info script]]/backend.tcl
set ::clock_tree_built 1
# FINISH_SOURCE=route finishes the routed database without the ECO stage.
set source [expr {[info exists ::env(FINISH_SOURCE)] ? $::env(FINISH_SOURCE) : "route_eco"}]
load_design $build_dir/$source.odb
set_clock_wire_rc
set block [ord::get_db_block]

# FILL
# Decaps take every gap they fit and plain fillers close the rest, in the Vt
# of the neighbouring cells, since the filler placer keeps implants apart.
# Decaps carry M1 shapes, so the router's checker runs after them (the routed
# stage left no marker), and plain fillers replace them if they add one.
set fillers {}
set decaps {}
foreach vt {L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  foreach size {10 6 4 2 1} { lappend decaps DECAPx${size}_ASAP7_75t_$vt }
}
proc marker_count {report} {
  drt::check_drc -output_file $report
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
filler_placement [concat $decaps $fillers]
set markers_filled [marker_count $build_dir/finish_drc_filled.rpt]
puts "FINISH checker markers after fill: $markers_filled"
if {$markers_filled > 0} {
  remove_fillers
  filler_placement $fillers
  set markers_filled [marker_count $build_dir/finish_drc_filled.rpt]
  puts "FINISH decaps removed, $markers_filled markers with plain fillers"
}
global_connect

# FINAL CHECKS
check_placement
if {![design_is_routed -verbose]} {
  error "nets remain unrouted"
}
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $build_dir/finish_antennas.txt

# DATABASE AND DEF
# Both are written before extraction, which drops the router's patches.
save_design final
write_def $build_dir/final.def.tmp
file rename -force $build_dir/final.def.tmp $build_dir/final.def

# GDS
# KLayout streams the DEF with the platform's cell layouts. The layer setup
# names its LEFs relative to the DEF's folder, or the vias are lost.
set lef_dir $platform_dir/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram_256x128.lef]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/final.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
# The SRAM has no layout and stays an empty cell.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=pawpaw_cpe -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build_dir/final_stream.gds \
  -rd tech_file=$build_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
file rename -force $build_dir/final_stream.gds $build_dir/final.gds

# LAYOUT PICTURE
exec $::env(PYTHON_EXE) $flow_dir/route_image.py $build_dir/final.gds $build_dir/final.png >@ stdout 2>@ stderr

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_clock_skew -setup
report_clock_skew -hold
report_corners final
report_stage final
record_stage final 0 $markers_filled
