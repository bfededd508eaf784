source [file dirname [info script]]/settings.tcl
load_design $build_dir/taps.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOP SWAP
# scan_replace crashes on ASAP7, so each DFFHQN is replaced here by the SDFH
# of the same drive and Vt. Both have only QN, and SDFH equals DFFHQN while SE
# is low. SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Every register must now be a scan flop or a clock gate.
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "registers without a scan twin: [join [lrange $left 0 19] {, }]"
}
puts "SCAN swapped $swapped flops"

report_stage scan_swap
save_design scan_swap
