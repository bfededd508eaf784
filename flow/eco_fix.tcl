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
# Sourcing one SDC over another keeps the first one's exceptions, and the
# functional false hold path from the reset ports would hide the shift
# check on rst_n, so the exceptions go first.
proc shift_constraints {} {
  global project_root
  unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
  unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
  source $project_root/constraints/shift.sdc
}
shift_constraints
set shift_hold_wns [sta::worst_slack -min -scene fast]
source $project_root/constraints/$sdc_mode.sdc
puts [format "ECO start: setup %.1f ps, hold %.1f ps, shift hold %.1f ps" $setup_wns $hold_wns $shift_hold_wns]

# PORT REGISTERS
source $flow_dir/eco_route.tcl
eco_route_start
source $flow_dir/port_clocks.tcl
set clock_nets [align_port_clocks]
puts "ECO [llength $clock_nets] clock nets changed for port registers"
if {$setup_wns >= 0 && $hold_wns >= 0 && $shift_hold_wns >= 0 && ![llength $clock_nets]} {
  puts "ECO no violation, routed database kept"
  save_design route_eco
  exit
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -repair_tns 100 -max_passes 4
repair_timing -hold -hold_margin 5

# Shift paths are held off in the functional mode, so their hold is repaired
# against the shift constraints too, as in the clock-tree stage.
shift_constraints
repair_timing -hold -hold_margin 5
source $project_root/constraints/$sdc_mode.sdc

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
eco_route_finish $changed $clock_nets
set drc_count [drt::detailed_route_num_drvs]
puts "ECO router DRC markers $drc_count"
save_design route_eco

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route_eco.spef
read_spef -corner slow $build_dir/route_eco.spef
read_spef -corner fast $build_dir/route_eco.spef
report_corners eco
report_stage eco
record_stage eco 0 $drc_count
