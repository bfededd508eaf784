set threads [thread_count]
source [file dirname [file dirname [file normalize [info script]]]]/flow/backend.tcl
set_thread_count $threads
set ::clock_tree_built 1
source $project_root/eco/kit_procs.tcl
load_design $::env(ECO_ODB)
set_clock_wire_rc
set spef $::env(ECO_SPEF)
set stage $::env(ECO_STAGE)

# EXTRACTION
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}

# TIMING
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corners ${stage}_$sdc_mode
record_mode $stage
