source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/3_3_detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# slew, capacitance and fanout, then setup at SS with FF loaded beside it; hold waits for the clock trees
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
join_fences

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage repair 1
write_db $flow_dir/3_place.odb
