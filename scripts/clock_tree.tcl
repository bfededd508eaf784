set project_root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach message $::failures { puts "FAIL $message" }
  if {[llength $::failures]} {
    puts "CLOCK TREE FAIL"
    exit 1
  }
  puts "CLOCK TREE PASS"
  exit 0
}

# INPUTS
# Bounds are lists of CLOCK=PS items, and a bare figure binds every clock
# that has none of its own.
set work_dir [setting CLOCK_WORK $project_root/build/checks/clock]
set odb_file [setting CLOCK_ODB]
set spef_file [setting CLOCK_SPEF]
set extra_sdc [setting CLOCK_EXTRA_SDC]
set report_file [setting CLOCK_REPORT $work_dir/clock_tree.md]
set skew_bounds [setting CLOCK_MAX_SKEW_PS]
set insertion_bounds [setting CLOCK_MAX_INSERTION_PS]

if {$odb_file eq ""} { fail "no database given" }
foreach file [list $odb_file $spef_file $extra_sdc $project_root/constraints/func.sdc] {
  if {$file ne "" && ![file readable $file]} { fail "missing file $file" }
}
if {[llength $failures]} finish
file mkdir $work_dir [file dirname $report_file]

# DESIGN
# The settings write their copy of the SRAM library into FLOW_BUILD, which
# is pointed at this check's own folder.
set ::env(FLOW_BUILD) $work_dir
set ::clock_tree_built 1
source $project_root/flow/settings.tcl
set_thread_count 4
load_design $odb_file
if {$extra_sdc ne ""} { source $extra_sdc }

# PARASITICS
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  read_spef -corner fast $spef_file
  set parasitics "SPEF `[file tail $spef_file]`"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack -max

# DATABASE COUNTS
set block [ord::get_db_block]
set flop_count 0
set sram_pins {}
set gate_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
  } elseif {[string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    if {[$master isSequential]} { incr flop_count }
    continue
  }
  set timed [expr {$pin eq "NULL" ? "" : [sta::find_pin [$pin getName]]}]
  if {$timed in {"" NULL}} {
    fail "[$inst getName] has no clock pin that the timer knows"
  } elseif {[$master isBlock]} {
    lappend sram_pins $timed
  } else {
    lappend gate_pins $timed
  }
}
set sram_count [llength $sram_pins]

# SINKS
# The SRAMs are registers to the timer too. Registers clocked on the falling
# edge are timed on that edge.
set falling {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] { dict set falling $pin 1 }
set kept {}
foreach pin [concat $sram_pins $gate_pins] { dict set kept $pin 1 }
set register_lookup {}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_lookup $pin 1
  if {![dict exists $kept $pin]} { lappend register_pins $pin }
}

# ARRIVALS
# Latency of the active edge at a pin, late at the slow corner and early at
# the fast corner. A pin can hold several tags of one clock (exception
# states), and the worst of them is kept.
proc pin_latencies {pin} {
  set edge [expr {[dict exists $::falling $pin] ? "fall" : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach {side scene} {max slow min fast} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> path_scene clock source kind]} continue
      if {$path_scene ne $scene} continue
      set source_edge [expr {$source eq "^" ? "rise" : "fall"}]
      set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {[dict exists $found $clock $scene]} {
        set latency [tcl::mathfunc::$side $latency [dict get $found $clock $scene]]
      }
      dict set found $clock $scene $latency
      if {$kind eq "ideal"} { dict set found $clock ideal 1 }
    }
    $paths finish
  }
  return $found
}

# Figures are kept as {group clock corner} -> {{latency pin} ...}.
set figures {}
set no_arrival {}
set ideal {}
set leaf_nets {}
set sink_count 0
foreach {group pins} [list registers $register_pins SRAMs $sram_pins "clock gates" $gate_pins] {
  foreach pin $pins {
    set found [pin_latencies $pin]
    if {![dict size $found]} {
      lappend no_arrival [get_full_name $pin]
      continue
    }
    if {$group ne "clock gates"} { incr sink_count }
    dict for {clock scenes} $found {
      if {[dict exists $scenes ideal]} { dict lappend ideal $clock [get_full_name $pin] }
      foreach scene {slow fast} {
        if {![dict exists $scenes $scene]} continue
        set entry [list [dict get $scenes $scene] [get_full_name $pin]]
        dict lappend figures [list $group $clock $scene] $entry
        if {$group ne "clock gates"} { dict lappend figures [list "registers and SRAMs" $clock $scene] $entry }
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} { dict incr leaf_nets [list $clock [$net getName]] }
    }
  }
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port.
# Scan enable and the resets reach nearly every register and are left out.
set port_pins {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_n ring_rst_n}} { lappend inputs $port }
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set clock_path [$path_end target_clk_path]
  if {$clock_path ne "NULL"} { dict set port_pins [$clock_path pin] 1 }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 20 -unique_paths_to_endpoint] {
  set start [[$path_end path] start_path]
  if {$start ne "NULL" && [dict exists $register_lookup [$start pin]]} { dict set port_pins [$start pin] 1 }
}
foreach pin [dict keys $port_pins] {
  dict for {clock scenes} [pin_latencies $pin] {
    foreach scene {slow fast} {
      if {[dict exists $scenes $scene]} {
        dict lappend figures [list "port registers" $clock $scene] [list [dict get $scenes $scene] [get_full_name $pin]]
      }
    }
  }
}

# TREE CHECKS
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clocks $name
  if {![$clock is_propagated]} { fail "$name is not propagated" }
  if {[dict exists $ideal $name]} {
    fail "$name reaches [llength [dict get $ideal $name]] clock pins as an ideal clock (first [lindex [dict get $ideal $name] 0])"
  }
  if {![dict exists $figures [list "registers and SRAMs" $name slow]]} { fail "$name reaches no register" }
}
if {[llength $no_arrival]} {
  fail "[llength $no_arrival] clock pins have no clock arrival (first [lindex $no_arrival 0])"
}

# A net that drives hundreds of clock pins directly shows that no tree was
# built. The tree builder's leaf nets carry a few tens at most.
set widest {}
dict for {key count} $leaf_nets {
  lassign $key clock net
  if {![dict exists $widest $clock] || $count > [lindex [dict get $widest $clock] 0]} {
    dict set widest $clock [list $count $net]
  }
}
dict for {clock entry} $widest {
  lassign $entry count net
  if {$count > 100} { fail "$clock has no built tree: net $net drives $count clock pins" }
}

if {$sink_count != $flop_count + $sram_count} {
  fail "$sink_count clocked sinks, but the database has $flop_count sequential instances and $sram_count SRAMs"
}

# BOUNDS
proc bound_for {bounds clock} {
  set found ""
  foreach item $bounds {
    lassign [split $item =] name value
    if {[string is double -strict $item]} {
      if {$found eq ""} { set found $item }
    } elseif {$name eq $clock} {
      return $value
    }
  }
  return $found
}

foreach {label bounds} [list skew $skew_bounds insertion $insertion_bounds] {
  foreach item $bounds {
    lassign [split $item =] name value
    if {[string is double -strict $item]} continue
    if {$name ni $clocks || ![string is double -strict $value]} { fail "$label bound $item names no clock or no figure" }
  }
}

# TABLE
proc summary {entries} {
  set sorted [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
  lassign [lindex $sorted 0] low earliest
  lassign [lindex $sorted end] high latest
  return [list [llength $sorted] $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}] $earliest $latest]
}

set lines {}
lappend lines "Clock arrival at the clock pins of `[file tail $odb_file]`, with parasitics from the $parasitics."
lappend lines "Slow is the late arrival at the slow corner and fast the early arrival at the fast corner, in ps with 5% OCV."
lappend lines "Written by scripts/clock_tree.tcl."
lappend lines ""
lappend lines "| clock | corner | sinks | count | min | mean | max | skew | earliest | latest |"
lappend lines "| --- | --- | --- | ---: | ---: | ---: | ---: | ---: | --- | --- |"
foreach clock $clocks {
  foreach scene {slow fast} {
    foreach group {"registers and SRAMs" SRAMs "clock gates" "port registers"} {
      set key [list $group $clock $scene]
      if {![dict exists $figures $key]} continue
      lassign [summary [dict get $figures $key]] count low mean high skew earliest latest
      lappend lines [format "| %s | %s | %s | %d | %.1f | %.1f | %.1f | %.1f | `%s` | `%s` |" \
        $clock $scene $group $count $low $mean $high $skew $earliest $latest]
      if {$group ne "registers and SRAMs"} continue

      set bound [bound_for $skew_bounds $clock]
      if {[string is double -strict $bound] && $skew > $bound} {
        fail [format "%s skew %.1f ps at %s exceeds %s ps" $clock $skew $scene $bound]
      }
      set bound [bound_for $insertion_bounds $clock]
      if {[string is double -strict $bound] && $high > $bound} {
        fail [format "%s insertion delay %.1f ps at %s exceeds %s ps" $clock $high $scene $bound]
      }
    }
  }
}
set widths {}
dict for {clock entry} $widest { lappend widths "$clock [lindex $entry 0]" }
lappend lines ""
lappend lines "The database holds $flop_count sequential instances, $sram_count SRAMs and [llength $gate_pins] clock gates,\
  and $sink_count register and SRAM clock pins have an arrival."
lappend lines "Most clock pins on one net: [join $widths {, }]."
if {[llength $skew_bounds] || [llength $insertion_bounds]} {
  lappend lines "Bounds in ps: skew [expr {[llength $skew_bounds] ? $skew_bounds : "none"}],\
    insertion delay [expr {[llength $insertion_bounds] ? $insertion_bounds : "none"}]."
}
foreach line $lines { puts $line }

set file [open $report_file.tmp w]
puts $file [join $lines \n]
if {[llength $failures]} {
  puts $file ""
  foreach message $failures { puts $file "- FAIL $message" }
}
close $file
file rename -force $report_file.tmp $report_file
finish
