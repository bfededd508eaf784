source [file dirname [info script]]/settings.tcl
load_design $build_dir/synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
suppress_message PPL 70

# SIZE
# The outline is a 3:2 rectangle whose core holds the synthesised cells and
# the SRAMs at the starting utilisation. The core is inset by a margin that
# keeps the edge pins clear of the first rows.
set utilisation 0.53
set margin 2.16
set row_height 0.27
set site_width 0.054
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $macros]"
}
set core_area [expr {$cell_area / $utilisation}]
set core_height [expr {(-$margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set die_height [expr {ceil(($core_height + 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$core_area / ($die_height - 2 * $margin)}]
set side_margin [expr {round(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
puts [format "SIZE cells+macros %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $margin [expr {$die_width - $side_margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers
unify_sites
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAM ROW
# Antenna SRAMs fill the west half and replica SRAMs the east half, in index
# order. Each pair faces a shared pin channel: the west SRAM is mirrored so
# that its pins, which sit on the macro's west edge, turn east.
proc ram_index {inst} {
  set indices [regexp -all -inline {\[(\d+)\]} [$inst getName]]
  if {[llength $indices]} { return [lindex $indices end] }
  regexp {(\d+)\D*$} [$inst getName] -> index
  return $index
}
set ant_rams {}
set path_rams {}
foreach inst $macros {
  if {[string match *ant_ram* [$inst getName]]} {
    lappend ant_rams [list [ram_index $inst] $inst]
  } elseif {[string match *path_ram* [$inst getName]]} {
    lappend path_rams [list [ram_index $inst] $inst]
  } else {
    error "SRAM [$inst getName] is neither an antenna nor a replica SRAM"
  }
}
set row {}
foreach entry [concat [lsort -integer -index 0 $ant_rams] [lsort -integer -index 0 $path_rams]] {
  lappend row [lindex $entry 1]
}

set ram_width [expr {[[[lindex $row 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $row 0] getMaster] getHeight] / double($dbu)}]
set channel 15.0
set pair_width [expr {2 * $ram_width + $channel}]
set gap [expr {($core_x1 - $core_x0 - 4 * $pair_width) / 4.0}]
set ram_y [expr {$core_y1 - $ram_height}]
set pair_x [expr {$core_x0 + $gap / 2.0}]
foreach {west east} $row {
  set x [expr {round($pair_x / $site_width) * $site_width}]
  place_macro -macro_name [$west getName] -location [list $x $ram_y] -orientation MY -exact
  set east_x [expr {$x + $ram_width + $channel}]
  place_macro -macro_name [$east getName] -location [list $east_x $ram_y] -orientation R0 -exact
  set pair_x [expr {$pair_x + $pair_width + $gap}]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop short of every SRAM by the halo, and a hard blockage covers the
# same band so that no repair buffer lands against a macro edge. The pin
# channels stay open: the detailed placer takes a partial blockage as a full
# one and pushed the cells that global placement had put there far away.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# PINS
# The stream ports sit on the south edge in the neighbour's order, input
# bus first, each bus from bit 0 westwards. Clocks, resets, ring and scan
# ports sit on the west edge below the SRAM row.
proc port_bits {pattern width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$pattern\[$bit\]" }
  return $names
}
set south_pins [concat [port_bits s_axis_tdata 128] s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready \
  [port_bits m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tready]
set west_pins [concat [port_bits scan_out 8] [port_bits scan_in 8] scan_en \
  [port_bits ring_out_data 8] ring_out_valid [port_bits ring_in_data 8] ring_in_valid \
  ring_rst_n ring_clk rst_n clk]

set south_pitch [expr {floor(($die_width - 2 * $side_margin) / [llength $south_pins] / 0.048) * 0.048}]
set south_x [expr {round(($die_width - $south_pitch * ([llength $south_pins] - 1)) / 2.0 / 0.048) * 0.048 + 0.012}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list $south_x 0] -pin_size {0.024 0.3} -force_to_die_boundary
  set south_x [expr {$south_x + $south_pitch}]
}
set west_pitch 1.92
set west_y [expr {($ram_y - $west_pitch * ([llength $west_pins] - 1)) / 2.0}]
set west_y [expr {round($west_y / 0.048) * 0.048 + 0.012}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 $west_y] -pin_size {0.3 0.024} -force_to_die_boundary
  set west_y [expr {$west_y + $west_pitch}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the outline"
  }
}

report_stage floorplan
save_design floorplan
