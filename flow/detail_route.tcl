source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/4_2_scan_leaves.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# detailed route, on the layers that global route used
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal [join $signal_layers -] -clock M4-$top_layer
detailed_route -output_drc $report_dir/detail_route.drc.rpt -output_maze $report_dir/detail_route.maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]

# unrouted nets
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

# antennas, where the technology LEF has rules
if {[llength [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer hasDefaultAntennaRule] ? $layer : [continue]}}]]} {
  check_antennas -report_file $report_dir/detail_route.antennas.rpt
}

# The database is written before extraction, because extract_parasitics drops the router's patches.
write_db $flow_dir/5_2_detail_route.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_detail_route.spef
read_spef -corner slow $flow_dir/5_2_detail_route.spef
read_spef -corner fast $flow_dir/5_2_detail_route.spef
set summary [format "%-14s violations %d unrouted %d" detail_route $violations [llength $unrouted]]
puts $summary
set channel [open $report_dir/summary.txt a]
puts $channel $summary
close $channel
report_stage detail_route
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/detail_route.hold.rpt

if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires: [lrange $unrouted 0 9]"
}
