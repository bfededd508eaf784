source [file dirname [info script]]/backend.tcl
load_design $build_dir/placed.odb
set block [ord::get_db_block]
set_clock_wire_rc
estimate_parasitics -placement
record_stage placed

# SRAM CLOCK PINS
# The tree builder would put the eight SRAMs on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins come off the net here and
# each is hung after the tree on the leaf net of the nearest flop.
set sram_anchors {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach sink [[$pin getNet] getITerms] {
    set master [[$sink getInst] getMaster]
    if {![string match {S[DF]*} [$master getName]] && ![string match DFF* [$master getName]]} continue
    lassign [$sink getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $sink
      set best $distance
    }
  }
  if {$nearest eq ""} { error "no flop shares the clock of [$inst getName]" }
  lappend sram_anchors [list $pin $nearest]
  $pin disconnect
}

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

foreach anchor $sram_anchors {
  lassign $anchor pin flop_pin
  $pin connect [$flop_pin getNet]
  puts "SRAM [[$pin getInst] getName] clocked from [[$flop_pin getNet] getName]"
}

# PORT BUDGETS AFTER THE TREE
# The SDC moves its port delays to the mean clock arrival once the tree exists.
set ::clock_tree_built 1
source $project_root/constraints/$sdc_mode.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
record_stage clock_tree

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement

# Scan shift paths are held off by case analysis in the functional mode, so
# their hold is repaired against the shift constraints, which are then
# replaced by the functional ones again.
source $project_root/constraints/shift.sdc
repair_timing -hold -hold_margin 5
source $project_root/constraints/$sdc_mode.sdc
detailed_placement
optimize_mirroring
check_placement

global_connect
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_corners cts
report_stage cts
record_stage cts
save_design cts
