# CELL MAP
proc cell_sizes {entry} {
  return [concat $entry inf]
}

proc liberty_cell {name} {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "cell $name has no Liberty view"
  }
  return $cell
}

# Pins of a Liberty cell by direction, supplies left out.
proc cell_pins {cell direction} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[sta::liberty_port_direction $port] eq $direction} { lappend pins [$port name] }
  }
  $ports finish
  return $pins
}

# Evaluates a Liberty function with the given pin values. Anything but pin
# names, !, *, +, ^ and parentheses stops the check.
proc function_value {function values} {
  set text ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|\S} $function] {
    switch -- $token {
      * - & { append text " && " }
      + - | { append text " || " }
      ! - ^ - ( - ) { append text " $token " }
      default {
        if {![dict exists $values $token]} {
          error "cannot evaluate function \"$function\" at \"$token\""
        }
        append text [dict get $values $token]
      }
    }
  }
  return [expr "($text) ? 1 : 0"]
}

# Every size of every cell in a replacement must be allowed, have the pins
# the entry connects, and the replacement must compute each output of the
# banned cell for every input value.
proc check_cell_map {cell_map dont_use_cells} {
  dict for {banned form} $cell_map {
    set old [liberty_cell ${banned}_ASAP7_75t_L]
    set inputs [cell_pins $old input]
    set outputs [cell_pins $old output]
    set drivers {}
    foreach entry $form {
      lassign $entry sizes pins
      foreach {name load} [cell_sizes $sizes] {
        foreach pattern $dont_use_cells {
          if {[string match $pattern ${name}_ASAP7_75t_L]} {
            error "replacement for $banned uses $name, which the dont-use list excludes ($pattern)"
          }
        }
        set cell [liberty_cell ${name}_ASAP7_75t_L]
        set cell_inputs [cell_pins $cell input]
        set cell_outputs [cell_pins $cell output]
        if {[lsort [dict keys $pins]] ne [lsort [concat $cell_inputs $cell_outputs]] || [llength $cell_outputs] != 1} {
          error "replacement for $banned connects pins {[dict keys $pins]} of $name, which has {$cell_inputs} -> {$cell_outputs}"
        }
      }
      lassign $cell_outputs output
      set signal [dict get $pins $output]
      if {[dict exists $drivers $signal]} {
        error "replacement for $banned drives $signal twice"
      }
      dict set drivers $signal [list $cell $pins $output]
    }
    foreach pin $outputs {
      if {![dict exists $drivers $pin]} {
        error "replacement for $banned leaves output $pin undriven"
      }
    }

    set count [llength $inputs]
    for {set code 0} {$code < (1 << $count)} {incr code} {
      set values {}
      foreach pin $inputs bit [lrange [split [format %0${count}b $code] ""] 0 end] {
        dict set values $pin $bit
      }
      dict for {signal driver} $drivers {
        lassign $driver cell pins output
        set cell_values {}
        dict for {pin net} $pins {
          if {$pin eq $output} continue
          if {![dict exists $values $net]} {
            error "replacement for $banned reads $net before it is driven"
          }
          dict set cell_values $pin [dict get $values $net]
        }
        dict set values $signal [function_value [[$cell find_liberty_port $output] function] $cell_values]
      }
      foreach pin $outputs {
        set expected [function_value [[$old find_liberty_port $pin] function] $values]
        if {[dict get $values $pin] != $expected} {
          error "replacement for $banned gives $pin = [dict get $values $pin] instead of $expected at {$values}"
        }
      }
    }
  }
}

proc describe_form {banned form} {
  set cells {}
  foreach entry $form {
    lassign $entry sizes pins
    set names [dict keys [cell_sizes $sizes]]
    set connections {}
    dict for {pin net} $pins { lappend connections $pin=$net }
    lappend cells "[join $names /]([join $connections])"
  }
  return "$banned -> [join $cells {, }]"
}

# REPLACEMENT
# Load of a net in the slow corner, wire included, in fF.
proc net_load {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "timing graph has no pin [$iterm getName]"
  }
  set net [$pin net]
  return [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
}

# Replaces a banned instance by the cells of its form, in its own module, at
# its own place and in its own Vt. The cell that drives the first output
# takes the old name and every other cell the name with its output net
# appended. Returns the new instances.
proc replace_instance {inst form} {
  set block [$inst getBlock]
  set db [ord::get_db]
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $old_master -> banned flavour]} {
    error "cannot read the Vt of $old_master ($name)"
  }
  set module [$inst getModule]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  set nets {}
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    dict set nets $pin [list [$iterm getNet] [$iterm getModNet]]
    if {[$iterm isOutputSignal]} { dict set loads $pin [net_load $iterm] }
  }

  # Internal nets are loaded by the smallest size of each cell they feed.
  foreach entry $form {
    lassign $entry sizes pins
    set cell [liberty_cell [lindex $sizes 0]_ASAP7_75t_L]
    foreach pin [cell_pins $cell input] {
      set signal [dict get $pins $pin]
      if {[string is upper [string index $signal 0]]} continue
      set cap [expr {[[$cell find_liberty_port $pin] capacitance [sta::find_scene slow] max] * 1e15}]
      dict set loads $signal [expr {[dict exists $loads $signal] ? [dict get $loads $signal] + $cap : $cap}]
    }
  }

  odb::dbInst_destroy $inst
  set placed {}
  set named 0
  foreach entry $form {
    lassign $entry sizes pins
    set cell [liberty_cell [lindex $sizes 0]_ASAP7_75t_L]
    set output [cell_pins $cell output]
    set signal [dict get $pins $output]
    foreach {size limit} [cell_sizes $sizes] {
      if {[dict get $loads $signal] <= $limit} break
    }
    set master [$db findMaster ${size}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no master ${size}_ASAP7_75t_$flavour to replace $name"
    }
    if {!$named && [string is upper [string index $signal 0]]} {
      set new_name $name
      set named 1
    } else {
      set new_name ${name}_$signal
    }
    set new [odb::dbInst_create $block $master $new_name 0 $module]
    if {$new eq "NULL"} {
      error "cannot create $new_name"
    }
    dict for {pin signal} $pins {
      if {![dict exists $nets $signal]} {
        set net [$block findNet ${name}_$signal]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block ${name}_$signal] }
        dict set nets $signal [list $net NULL]
      }
      lassign [dict get $nets $signal] net modnet
      set iterm [$new findITerm $pin]
      if {$modnet ne "NULL"} {
        $iterm connect $net $modnet
      } elseif {$net ne "NULL"} {
        $iterm connect $net
      }
    }
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    lappend placed $new
  }
  return $placed
}

# MODE FIGURES
# Setup and hold of the loaded mode per corner, in ps, with the cell count and
# area, into the figures file. Each mode is timed in a session of its own,
# because the functional SDC's exceptions would outlast a shift SDC sourced
# over it.
proc record_mode {stage} {
  global build_dir sdc_mode
  lassign [cell_figures] cells area
  set rows {}
  foreach corner {slow fast} {
    set row [list $stage $sdc_mode $corner]
    foreach check {max min} {
      lappend row [format %.1f [sta::worst_slack -$check -scene $corner]]
      lappend row [format %.1f [sta::total_negative_slack -$check -scene $corner]]
    }
    lappend rows [concat $row $cells [format %.1f $area]]
  }

  set figures $build_dir/eco_figures.txt
  set kept {}
  if {[file exists $figures]} {
    set file [open $figures]
    foreach line [split [string trimright [read $file] \n] \n] {
      if {[lrange $line 0 1] ne [list $stage $sdc_mode]} { lappend kept $line }
    }
    close $file
  } else {
    lappend kept "stage mode corner setup_wns setup_tns hold_wns hold_tns cells area_um2"
  }
  foreach row $rows {
    puts "ECO figures [join $row]"
    lappend kept [join $row]
  }
  set file [open $figures.tmp w]
  puts $file [join $kept \n]
  close $file
  file rename -force $figures.tmp $figures
}

# Times the database in one mode in a session of its own, extracting first
# when asked.
proc time_mode {mode odb spef stage {extract 0}} {
  global build_dir project_root
  file mkdir $build_dir/logs
  exec env FLOW_MODE=$mode ECO_ODB=$odb ECO_SPEF=$spef ECO_STAGE=$stage ECO_EXTRACT=$extract \
    openroad -exit -no_init -threads [thread_count] -log $build_dir/logs/${stage}_$mode.log \
    $project_root/eco/kit_timing.tcl >@ stdout 2>@ stderr
}

# CHANGES
# Master and location of every instance, by name.
proc instance_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
