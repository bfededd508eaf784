source [file dirname [info script]]/settings.tcl
load_design $build_dir/scan_stitch.odb

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports
estimate_parasitics -placement
repair_design

# LEGALISATION AND SETUP REPAIR
# Cells that global placement left high in a pin channel can only leave it
# southwards, so legalisation may move them further than its default.
set displacement {1000 400}
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
# The margin keeps room for the skew and OCV that the clock tree adds.
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 8
detailed_placement -max_displacement $displacement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/logs/placement_check.rpt} message]} {
  write_db $build_dir/placed_failed.odb
  error "placement check failed, see placement_check.rpt and placed_failed.odb: $message"
}

global_connect
estimate_parasitics -placement
report_stage placed
save_design placed
