set flow_dir [file normalize [file dirname [info script]]]
set project_root [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_root/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set sdc_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

set_thread_count 8

# LIBRARIES
# Slow and fast corners in LVT and SLVT. The SRAM has only a typical view,
# which serves both corners and is derated in the SDC.
set corner_files {
  slow {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120
        SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
        AO_SLVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 OA_SLVT_SS_nldm_211120
        SIMPLE_SLVT_SS_nldm_211120 SEQ_SLVT_SS_nldm_220123}
  fast {AO_LVT_FF_nldm_211120 INVBUF_LVT_FF_nldm_220122 OA_LVT_FF_nldm_211120
        SIMPLE_LVT_FF_nldm_211120 SEQ_LVT_FF_nldm_220123
        AO_SLVT_FF_nldm_211120 INVBUF_SLVT_FF_nldm_220122 OA_SLVT_FF_nldm_211120
        SIMPLE_SLVT_FF_nldm_211120 SEQ_SLVT_FF_nldm_220123}
}
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
dict for {corner names} $corner_files {
  foreach name $names {
    set path [glob -nocomplain $lib_dir/asap7sc7p5t_$name.lib $lib_dir/asap7sc7p5t_$name.lib.gz]
    read_liberty -corner $corner [lindex $path 0]
  }
}
# OpenSTA skips a library whose name it has already read, so the fast corner
# reads a renamed copy of the same typical view.
read_liberty -corner slow $lib_dir/fakeram_256x128.lib
set sram_fast $build_dir/fakeram_256x128_fast.lib
if {![file exists $sram_fast]} {
  set source [open $lib_dir/fakeram_256x128.lib]
  set text [read $source]
  close $source
  regsub {library\s*\(\s*fakeram_256x128\s*\)} $text {library(fakeram_256x128_fast)} text
  file mkdir $build_dir
  set copy [open $sram_fast.tmp w]
  puts -nonewline $copy $text
  close $copy
  file rename -force $sram_fast.tmp $sram_fast
}
read_liberty -corner fast $sram_fast

# CELL USE
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*}

# KIT FILES
# The kit-update ECO points these at its own cell list, RC table and
# extraction rules. The frozen flow reads the installed platform's.
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
if {[info exists ::env(KIT_DIR)]} {
  set rc_script $::env(KIT_DIR)/setRC.tcl
  set rcx_rules $::env(KIT_DIR)/rcx_patterns.rules
  set banned [open $::env(KIT_DIR)/banned_cells.txt]
  lappend dont_use_cells {*}[split [string trim [read $banned]]]
  close $banned
}

# M8 and M9 carry only the supply mesh.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Each Vt library brings its own copy of the placement site. Cells of the
# second library must use the rows' site, or the placer's row check rejects
# every cell that timing repair swaps to SLVT.
proc unify_sites {} {
  set rows [[ord::get_db_block] getRows]
  if {![llength $rows]} return
  set site [[lindex $rows 0] getSite]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set own [$master getSite]
      if {$own ne "NULL" && $own ne $site && [$own getName] eq [$site getName]} {
        $master setSite $site
      }
    }
  }
}

proc load_design {odb} {
  global project_root sdc_mode platform_dir dont_use_cells rc_script
  read_db $odb
  unify_sites
  set_dont_use $dont_use_cells
  if {[llength [[ord::get_db_block] getTrackGrids]]} { set_layers }
  source $project_root/constraints/$sdc_mode.sdc
  source $rc_script
}

proc save_design {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc report_stage {name} {
  puts "STAGE $name"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}
