source [file dirname [info script]]/backend.tcl
set ::clock_tree_built 1
load_design $build_dir/route.odb
set block [ord::get_db_block]

# PARASITICS
# The routed stage wrote its extraction after saving the database. Extracting
# here would drop the router's patches from the database that this stage saves.
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef
record_stage eco_start 0
set setup_wns [sta::worst_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
puts [format "ECO start: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
if {$setup_wns >= 0 && $hold_wns >= 0} {
  puts "ECO no violation, routed database kept"
  save_design route_eco
  return
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 5

# LEGALISATION
# Cells that kept their master and place are locked, so only new and resized
# cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement
global_connect
puts "ECO [llength $changed] cells added or resized"

# REROUTE
# The old wires of every net on a changed cell are removed, so that neither
# router keeps a wire that ends at a pin which has moved.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed -verbose]} {
  error "nets remain unrouted"
}
set drc_count [drt::detailed_route_num_drvs]
puts "ECO router DRC markers $drc_count"
save_design route_eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco.spef
read_spef -corner slow $build_dir/route_eco.spef
read_spef -corner fast $build_dir/route_eco.spef
report_corners eco
report_stage eco
record_stage eco 0 $drc_count
