source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/3_2_scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Global placement spreads a fence over its bounding box, SRAMs and keep-out included, so a few
# cells start far from a legal site of their fence.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

report_stage detail_place 1
write_db $flow_dir/3_3_detail_place.odb
