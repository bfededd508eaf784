# ECO ROUTING
# eco_route_start goes before the first edit, since the global router tracks
# only edits made after its incremental start. eco_route_finish reroutes the
# nets of the changed cells and their neighbours. If the router then finds a
# pin without an access point (DRT-1231, seen on scan inputs of cells that
# the ECO had not touched), every signal wire is removed and the whole die is
# routed again from the incremental global route's guides, which always
# completes. The path taken is written to eco_route_path.txt.

proc eco_route_start {} {
  global_route -start_incremental
}

proc eco_route_nets {insts reach_um} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }

  # The router's pin access counts a neighbour's old wires as blockage, so
  # the nets of cells within reach of a changed cell are routed afresh too.
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set grid {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend grid [expr {$x / $bin}],[expr {$y / $bin}] $inst
  }
  set reach [expr {int($reach_um * $dbu)}]
  foreach inst $insts {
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
  return $nets
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

proc eco_detailed_route {drc_report} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  set output [utl::teeStringEnd]
  return [list $failed $message $output]
}

# insts: the cells added, resized or moved; nets: further nets to reroute.
# mode: incremental (with the fallback) or full.
proc eco_route_finish {insts {nets {}} {mode incremental}} {
  global build_dir
  set block [ord::get_db_block]
  set rerouted [eco_route_nets $insts 2.0]
  foreach net $nets { dict set rerouted [$net getName] $net }
  puts "ECO ROUTE [llength $insts] cells changed, [dict size $rerouted] nets routed afresh"
  eco_destroy_wires [dict values $rerouted]
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

  set path $mode
  if {$mode eq "incremental"} {
    lassign [eco_detailed_route $build_dir/eco_drc.rpt] failed message output
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
      if {$message ne "DRT-1231"} { error $message }
      puts "ECO ROUTE incremental route stopped on DRT-1231 at [lindex $pins end]; the die is routed again from its guides"
      set path "full after DRT-1231 at [lindex $pins end]"
      set mode full
    }
  }
  if {$mode eq "full"} {
    set signal_nets {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      lappend signal_nets $net
    }
    eco_destroy_wires $signal_nets
    lassign [eco_detailed_route $build_dir/eco_drc.rpt] failed message output
    if {$failed} { error $message }
  }
  if {![design_is_routed -verbose]} {
    error "nets remain unrouted"
  }
  set file [open $build_dir/eco_route_path.txt w]
  puts $file $path
  close $file
  puts "ECO ROUTE path: $path"
  return $path
}
