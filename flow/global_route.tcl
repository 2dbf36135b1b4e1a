source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/4_3_shift_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/4_2_scan_leaves.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $slvt_cells]

set block [ord::get_db_block]

# keep-out obstructions
# The floorplan obstructs the PLL keep-out on M1 to M7. A layer left open there would let signals
# cross it, so the run stops instead of routing.
set die [$block getDieArea]
set keepout [list [expr {[$die xMax] - [dbu $keepout_size]}] [$die yMin] [$die xMax] [expr {[$die yMin] + [dbu $keepout_size]}]]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
      [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set open_layers [lmap layer $keepout_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
if {[llength $open_layers]} {
  error "PLL keep-out has no obstruction on $open_layers"
}

# routing layers
# Clock nets stay on M4 and above, where the tree's M5 wire model holds.
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal [join $signal_layers -] -clock M4-$top_layer

# M2 and M3 carry most of the pin access, so they keep more of their tracks free for the detailed router.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$top_layer 0.20

# global route
set congestion_report $report_dir/global_route.congestion.rpt
file delete $congestion_report
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion_report -allow_congestion -verbose

# Overflow is summed over the congestion report, which lists each overflowing gcell edge up to
# 10,000 in each direction. A design with overflow left would not route clean, so it stops here.
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set total 0
  foreach {match overflow} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr total $overflow
  }
  close $channel
  return $total
}
set overflow [overflow_count $congestion_report]
if {$overflow > 0} {
  write_db $flow_dir/5_1_global_route_failed.odb
  error "global route left an overflow of $overflow, see $congestion_report"
}

# repair with global route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
# scan_mode changes only while the clocks are stopped and is constant in both sign-off modes, so it
# has no hold relation. Timed from the ideal scan_clk edge, every path from it would miss hold by
# about the tree's insertion delay, and its hold buffers landed on the core reset trunk that the
# reset synchronizer shares with scan_mode (-87 ps of core_clk setup in a first r04 attempt).
set_false_path -hold -from [get_ports scan_mode]
# Margin as in the tree repair: 95% of the endpoints within 30 ps read at most 3.3 ps better on the
# global-route estimate than on r05's extracted wires at FF. The ECO repairs the rest on extraction.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 3
join_fences
global_route -start_incremental

# The legalizer's own fence mode reordered the fences here (HPWL +12%, cells moved up to 52 um,
# core_clk from 0 to -425 ps), so the fences are lifted as in the earlier stages.
legalize_in_fences
leave_full_fences
optimize_mirroring
check_placement -verbose
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
set overflow [overflow_count $congestion_report]
if {$overflow > 0} {
  write_db $flow_dir/5_1_global_route_failed.odb
  error "global route after repair left an overflow of $overflow, see $congestion_report"
}

# antennas
# ASAP7's technology LEF has no antenna rules, so nothing is repaired or checked there.
set antenna_layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer hasDefaultAntennaRule] ? [$layer getName] : [continue]}}]
if {[llength $antenna_layers]} {
  repair_antennas -iterations 5 -ratio_margin 20
  join_fences
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  check_antennas -report_file $report_dir/global_route.antennas.rpt
} else {
  puts "no antenna rules in the technology LEF"
}

# reports
estimate_parasitics -global_routing
set summary [format "%-14s overflow %d" global_route $overflow]
puts $summary
set channel [open $report_dir/summary.txt a]
puts $channel $summary
close $channel
report_stage global_route
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/global_route.hold.rpt

write_db $flow_dir/5_1_global_route.odb
