source [file dirname [info script]]/backend.tcl
load_design $build_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_clock_wire_rc
estimate_parasitics -placement
record_stage placed

# SRAM CLOCK PINS
# The tree builder would put the eight SRAMs on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins come off the net here and
# go back on the register tree next to the nearest flop once it is built.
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

# The tree builder takes the clock gates for macros and pads the register
# tree with delay buffers to meet its estimate of their latency, which only
# lengthens the tree. The padding is removed and the gated branches are
# balanced below instead.
set padding {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend padding [$inst getName] }
}
if {[llength $padding]} { remove_buffers {*}$padding }

# CLOCK NETWORK
# Buffers go in through odb, because insert_buffer crashes on the SRAMs'
# hierarchy.
proc insert_clock_buffer {pin master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set driven [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_sinks {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # Dummy loads of the tree builder are buffers with no output net.
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match ICG* $master]} {
        lappend gates $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set root [[$block findBTerm clk] getNet]
lassign [clock_sinks $root] ungated gates

# SRAM CLOCKS
# Each SRAM gets a buffer of its own, driven from the net above the leaf
# buffer of its anchor flop, so that it is clocked with that leaf. Moving it
# higher up the tree to clock it early loaded the upper nets and slowed the
# whole register tree.
set index 0
set sram_pins {}
foreach anchor $sram_anchors {
  lassign $anchor pin flop_pin
  set leaf [[[$flop_pin getNet] getFirstOutput] getInst]
  $pin connect [[$leaf findITerm A] getNet]
  insert_clock_buffer $pin BUFx12_ASAP7_75t_L sram_clock_buffer_$index
  lappend sram_pins $pin
  incr index
}

# BRANCH BALANCE
# Each clock gate and each SRAM clock pin is delayed by a chain of buffers in
# front of it until the mean arrival of what it clocks meets the mean arrival
# of the ungated flops, at the slow corner.
set branches {}
foreach pin $sram_pins {
  lappend branches [list [$pin getName] [list $pin]]
}
foreach gate $gates {
  set gated [lindex [clock_sinks [[[$gate getInst] findITerm GCLK] getNet]] 0]
  lappend branches [list [$gate getName] $gated]
}

# The first round inserts one buffer to measure its delay in place, the
# next two size the chain from it.
set first_mean {}
set buffer_delay {}
for {set round 0} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival $ungated]
  puts [format "BALANCE round %d, %d ungated flops at %.1f ps" $round [llength $ungated] $target]
  foreach branch $branches {
    lassign $branch pin_name branch_sinks
    set mean [mean_arrival $branch_sinks]
    set gap [expr {$target - $mean}]
    if {$round == 0} {
      dict set first_mean $pin_name $mean
      set count [expr {$gap > 12.0 ? 1 : 0}]
      dict set buffer_delay $pin_name 25.0
    } else {
      if {$round == 1 && $mean > [dict get $first_mean $pin_name]} {
        dict set buffer_delay $pin_name [expr {max($mean - [dict get $first_mean $pin_name], 5.0)}]
      }
      set count [expr {max(0, int(round($gap / [dict get $buffer_delay $pin_name])))}]
    }
    if {$round == 3} { set count 0 }
    puts [format "BALANCE %-44s %4d sinks at %6.1f ps, %d buffers added" $pin_name [llength $branch_sinks] $mean $count]
    set pin [$block findITerm $pin_name]
    for {set i 0} {$i < $count} {incr i} {
      insert_clock_buffer $pin BUFx4_ASAP7_75t_L clock_delay_$index
      incr index
    }
  }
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

# SCAN ENABLE
# Both modes hold scan_en by case analysis, so neither port buffering nor
# electrical repair has touched its net, which reaches every flop. It gets a
# port buffer, and its case is lifted while the net is repaired.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_port_buffer]
set buffered [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_enable getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
[$port_buffer findITerm A] connect $scan_enable
[$port_buffer findITerm Y] connect $buffered
lassign [[lindex [$scan_enable getBTerms] 0] getFirstPinLocation] found x y
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# TIMING REPAIR
repair_timing -setup -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin 5
detailed_placement
estimate_parasitics -placement

# SCAN SHIFT
# Shift paths are held off by case analysis in the functional mode, so their
# hold is repaired against the shift constraints, which are then replaced by
# the functional ones again.
source $project_root/constraints/shift.sdc
estimate_parasitics -placement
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
