# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival, so every register on a port
# path must be clocked near that mean. A register that is off by more than
# port_clock_window is moved to the clock net of its own gating domain whose
# sinks arrive nearest the mean, within port_clock_reach of the register. Upper
# nets of the tree are candidates too, judged by their buffers' inputs. The
# scan chain ends in the lanes are the usual case: they sit at the far end of
# a gated branch. Returns the clock nets whose sinks changed.
set port_clock_window 30.0
set port_clock_reach 120.0

proc clock_domains {} {
  set block [ord::get_db_block]
  set domains {}
  set pending {}
  foreach port {clk ring_clk} {
    lappend pending [list [[$block findBTerm $port] getNet] $port]
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net domain
    dict set domains [$net getName] $domain
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output $domain] }
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [$inst getName]] }
      }
    }
  }
  return $domains
}

proc clock_pin_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

proc register_clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} { return $pin }
  }
  return NULL
}

# Registers reached from a port through combinational cells only. Scan
# enables and clock gates are not followed, since the functional mode holds
# them off. Chain starts count, as sign-off times scan_in in that mode too.
proc sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk ring_clk}} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {$output != [$iterm isOutputSignal]} continue
        if {[sequential $master]} {
          if {!$output && [[$iterm getMTerm] getName] in {SE CLK}} continue
          dict set registers [$inst getName] [register_clock_pin $inst]
          continue
        }
        foreach next [$inst getITerms] {
          if {$output ? [$next isInputSignal] : [$next isOutputSignal]} {
            set next_net [$next getNet]
            if {$next_net ne "NULL" && [$next_net getSigType] ne "CLOCK"} { lappend pending $next_net }
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc align_port_clocks {} {
  global port_clock_window port_clock_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set domains [clock_domains]

  # Mean arrival and each net's sink arrival, at the slow corner
  set sums {}
  set net_arrival {}
  foreach pin [sta::all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set iterm [register_clock_pin $inst]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    set domain [dict get $domains [$net getName]]
    set arrival [clock_pin_arrival $iterm]
    dict lappend sums $domain $arrival
  }
  dict for {name domain} $domains {
    foreach sink [[$block findNet $name] getITerms] {
      if {[$sink isInputSignal]} { dict lappend net_arrival $name [clock_pin_arrival $sink] }
    }
  }
  set moved {}
  foreach iterm [port_registers] {
    set net [$iterm getNet]
    set domain [dict get $domains [$net getName]]
    set root [expr {$domain eq "ring_clk" ? "ring_clk" : "clk"}]
    set all {}
    dict for {name values} $sums {
      if {($root eq "ring_clk") == ($name eq "ring_clk")} { lappend all {*}$values }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set arrival [clock_pin_arrival $iterm]
    if {abs($arrival - $mean) <= $port_clock_window} continue

    # Candidate nets: same domain, driven by a buffer near the register
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_off [expr {abs($arrival - $mean)}]
    dict for {name values} $net_arrival {
      if {[dict get $domains $name] ne $domain} continue
      set candidate [$block findNet $name]
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > $port_clock_reach} continue
      set net_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set off [expr {abs($net_mean - $mean)}]
      if {$off < $best_off - 5.0} {
        set best $candidate
        set best_off $off
        set best_arrival $net_mean
      }
    }
    if {$best eq ""} {
      puts [format "PORT CLOCK %s at %.1f ps, mean %.1f ps, no nearer net" [$iterm getName] $arrival $mean]
      continue
    }
    puts [format "PORT CLOCK %s at %.1f ps, mean %.1f ps, moved from %s to %s (sinks at %.1f ps)" \
      [$iterm getName] $arrival $mean [$net getName] [$best getName] $best_arrival]
    $iterm disconnect
    $iterm connect $best
    dict set moved [$net getName] $net
    dict set moved [$best getName] $best
  }
  return [dict values $moved]
}
