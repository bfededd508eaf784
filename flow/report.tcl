source [file dirname [info script]]/settings.tcl
set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "placed"}]
load_design $build_dir/$stage.odb
set block [ord::get_db_block]
estimate_parasitics -placement
set report $build_dir/${stage}_report.txt
set out [open $report w]

# TIMING
utl::redirectStringBegin
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $out [utl::redirectStringEnd]

# AREA AND CELLS
set std_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
array set unit_cells {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  set std_area [expr {$std_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set unit top
  if {[regexp {^([^/]+)/} [$inst getName] -> prefix]} {
    regsub -all {\\?\[\d+\\?\]} $prefix {} unit
  }
  incr unit_cells($unit)
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $out [format "core %.1f um2, standard cells %.1f um2, macros %.1f um2, utilisation %.1f%%" \
  $core_area $std_area $macro_area [expr {100.0 * ($std_area + $macro_area) / $core_area}]]
puts $out [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
foreach unit [lsort [array names unit_cells]] {
  puts $out [format "  %-32s %7d" $unit $unit_cells($unit)]
}
close $out

# LAYOUT PICTURE
# Cells are drawn by unit, so the picture shows how the data flow was placed.
set cell_file [open $build_dir/${stage}_cells.tsv w]
set die [$block getDieArea]
puts $cell_file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit sram
  } elseif {[string match TAPCELL* [$master getName]]} {
    set unit tap
  } elseif {[regexp {^([^/]+)/} [$inst getName] -> prefix]} {
    set unit [string map {\\ {}} $prefix]
    if {[string match *_ram* $unit]} { set unit sram_capture }
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $cell_file "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $cell_file "port [expr {[$box xMin] - 300}] [expr {[$box yMin] - 300}] [expr {[$box xMax] + 300}] [expr {[$box yMax] + 300}]"
    }
  }
}
close $cell_file
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py $build_dir/${stage}_cells.tsv $build_dir/${stage}.png
puts "report in $report"
