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

# PORT REGISTERS
# The router tracks only edits made after the incremental start.
global_route -start_incremental
source $flow_dir/port_clocks.tcl
set clock_nets [align_port_clocks]
puts "ECO [llength $clock_nets] clock nets changed for port registers"
if {$setup_wns >= 0 && $hold_wns >= 0 && ![llength $clock_nets]} {
  puts "ECO no violation, routed database kept"
  save_design route_eco
  return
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
source $project_root/constraints/shift.sdc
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
# The old wires of every net on a changed cell are removed, so that neither
# router keeps a wire that ends at a pin which has moved.
set nets {}
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}

# The router's pin access counts a neighbour's own old wires as blockage, and
# a pin next to a new cell can then be left without an access point
# (DRT-1231). Nets of the cells within 2 um of a changed cell are therefore
# routed afresh too.
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set grid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  dict lappend grid [expr {$x / $bin}],[expr {$y / $bin}] $inst
}
set reach [expr {2 * $dbu}]
foreach inst $changed {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $reach}]
  set right [expr {[$box xMax] + $reach}]
  set bottom [expr {[$box yMin] - $reach}]
  set top [expr {[$box yMax] + $reach}]
  for {set i [expr {$left / $bin - 1}]} {$i <= $right / $bin} {incr i} {
    for {set j [expr {$bottom / $bin - 1}]} {$j <= $top / $bin} {incr j} {
      if {![dict exists $grid $i,$j]} continue
      foreach neighbour [dict get $grid $i,$j] {
        set other [$neighbour getBBox]
        if {[$other xMax] < $left || [$other xMin] > $right || [$other yMax] < $bottom || [$other yMin] > $top} continue
        foreach iterm [$neighbour getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          dict set nets [$net getName] $net
        }
      }
    }
  }
}
puts "ECO [dict size $nets] nets routed afresh"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# A pin that still has no access point has its net's wire removed as well,
# and the router runs again, at most three times. The error reaches the
# script as its bare code, so the pin is read from the router's own output.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set found [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt > 3 || $message ne "DRT-1231" || ![llength $found]} {
    error $message
  }
  set pin_name [lindex $found end]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} { error $message }
  puts "ECO attempt $attempt: no access point at $pin_name, its net is routed afresh"
  set wire [[$iterm getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {![design_is_routed -verbose]} {
  error "nets remain unrouted"
}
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
