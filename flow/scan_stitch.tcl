source [file dirname [info script]]/settings.tcl
load_design $build_dir/global_place.odb
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back to through
# buffers, inverters and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_port {net} {
  global clock_port_of
  set key [$net getName]
  if {[info exists clock_port_of($key)]} { return $clock_port_of($key) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  if {$port eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set from [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set input [$inst findITerm $from]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set port [clock_port [$input getNet]] }
    }
  }
  set clock_port_of($key) $port
  return $port
}

# SYNCHRONISER FIRST STAGES
# A flop whose D comes, through buffers or inverters only, from an
# asynchronous reset port or from a flop of the other clock is the first
# stage of a synchroniser.
# No chain may end on one, because its output may be metastable.
proc data_source {net} {
  foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
  set driver [driver_of $net]
  if {$driver eq ""} { return {} }
  set inst [$driver getInst]
  if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} { return [data_source [$input getNet]] }
    return {}
  }
  return [list inst [$inst getName]]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk ring_clk}} {
    error "flop [$inst getName] is clocked from '$domain'"
  }
  set domain_of([$inst getName]) $domain
  lappend flops $inst
}
set first_stages {}
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  lassign [data_source $net] kind source
  if {$kind eq "port" && $source in {rst_n ring_rst_n}} {
    lappend first_stages [$inst getName]
  } elseif {$kind eq "inst" && [info exists domain_of($source)]
            && $domain_of($source) ne $domain_of([$inst getName])} {
    lappend first_stages [$inst getName]
  }
}
puts "SCAN [llength $first_stages] synchroniser first stages: [join $first_stages {, }]"

# CHAIN ORDER
# Chains 0 to 6 take the clk flops in seven horizontal bands of equal count,
# chain 7 the ring_clk flops. Each chain runs east along the lower half of its
# band and back west along the upper half, so it starts and ends at the west
# edge next to its scan ports.
proc location {inst} {
  set box [$inst getBBox]
  return [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
proc serpentine {entries} {
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  set outward [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  return [concat $outward $back]
}
set core_flops {}
set ring_flops {}
foreach inst $flops {
  if {$domain_of([$inst getName]) eq "clk"} {
    lappend core_flops [location $inst]
  } else {
    lappend ring_flops [location $inst]
  }
}
set core_flops [lsort -integer -index 2 $core_flops]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $ring_flops]

# STITCH
# SI of each flop takes the QN net of the one before it. The scan output port
# leaves the constant that held it low and takes the last flop's QN.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [list $bterm [$bterm getNet]]
}
for {set chain 0} {$chain < 8} {incr chain} {
  set entries [lindex $chains $chain]
  if {[llength $entries] == 0} { error "scan chain $chain is empty" }
  if {[lindex $entries end 0] ni $first_stages} continue
  for {set index [expr {[llength $entries] - 2}]} {$index >= 0} {incr index -1} {
    if {[lindex $entries $index 0] ni $first_stages} break
  }
  if {$index < 0} { error "scan chain $chain holds only synchroniser first stages" }
  set last_entry [lindex $entries end]
  lset entries end [lindex $entries $index]
  lset entries $index $last_entry
  lset chains $chain $entries
}

# CHAIN ENDS
# The scan ports are timed against the mean clock arrival, so each chain
# starts and ends on a flop of the main clock tree, not behind a clock gate,
# whose branch can arrive apart from the rest. The nearest such flop along
# the chain swaps places with the end flop.
proc behind_gate {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return 0 }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return 1 }
  if {[regexp {^(BUF|INV)} $master]} { return [behind_gate [[$inst findITerm A] getNet]] }
  return 0
}
proc main_tree_index {entries order} {
  global first_stages
  foreach index $order {
    set inst [lindex $entries $index 3]
    if {[behind_gate [[$inst findITerm CLK] getNet]]} continue
    if {[lindex $entries $index 0] in $first_stages} continue
    return $index
  }
  error "no flop of the main clock tree in a chain of [llength $entries] flops"
}
for {set chain 0} {$chain < 8} {incr chain} {
  set entries [lindex $chains $chain]
  set last [expr {[llength $entries] - 1}]
  set forward {}
  for {set index 0} {$index <= $last} {incr index} { lappend forward $index }
  set head [main_tree_index $entries $forward]
  set kept [lindex $entries 0]
  lset entries 0 [lindex $entries $head]
  lset entries $head $kept
  set tail [main_tree_index $entries [lreverse [lrange $forward 1 end]]]
  set kept [lindex $entries $last]
  lset entries $last [lindex $entries $tail]
  lset entries $tail $kept
  puts "SCAN chain $chain ends taken from positions $head and $tail"
  lset chains $chain $entries
}

# The RTL ties each scan output low, and synthesis drives the port through a
# buffer from one shared tie cell. Once the port moves to its chain, the old
# net keeps its driver and would be written out under the port's name, so the
# buffers, the tie cell and their nets are removed as they lose their loads.
proc remove_tie_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [driver_of $net]
  set source ""
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} return
    if {[string match BUF* $master]} {
      set source [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  if {$source ne "" && $source ne "NULL"} {
    remove_tie_driver $source
  }
}

set chain 0
foreach entries $chains {
  lassign [port_net "scan_in\[$chain\]"] in_bterm previous
  foreach entry $entries {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      $output connect $previous
    }
  }
  lassign [port_net "scan_out\[$chain\]"] out_bterm tied
  $out_bterm disconnect
  $out_bterm connect $previous
  if {$tied ne "NULL"} {
    remove_tie_driver $tied
  }
  puts "SCAN chain $chain: [llength $entries] flops, [lindex $entries 0 0] to [lindex $entries end 0]"
  incr chain
}

global_connect
# CHAIN RECORD
set report [open $build_dir/scan_chains.txt w]
set chain 0
foreach entries $chains {
  foreach entry $entries {
    puts $report "$chain [lindex $entry 0] $domain_of([lindex $entry 0])"
  }
  incr chain
}
close $report

report_stage scan_stitch
save_design scan_stitch
