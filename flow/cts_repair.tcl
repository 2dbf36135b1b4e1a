source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/4_2_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Setup and hold at SS and FF together, with the port budgets against the built trees. The hold
# margin covers the spread between this estimate and extracted wires. The lane stages and their
# pins are dont_touch, and their window is judged by the lane window script one corner at a time.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
join_fences

detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

report_stage cts_repair 1
report_worst_slack -min -digits 1
write_db $flow_dir/4_cts.odb
