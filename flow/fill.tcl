source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/4_2_scan_leaves.sdc

# Plain fillers only: the decap cells draw M1 inside the cell, which can break spacing to wires
# that the router has already placed beside an empty site. Each flavour brings its own, because a
# gap takes the implant of its neighbours.
set fillers {}
foreach flavour $threshold_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose

# every empty site of every row is filled
set block [ord::get_db_block]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]]} {
    set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  }
}
if {$cell_area != $row_area} {
  error [format "rows hold %.2f um2 of cells in %.2f um2 of sites after fill" [expr {$cell_area / 1e6}] [expr {$row_area / 1e6}]]
}

global_connect

# fillers leave the wires as they are, so the routed parasitics still hold
read_spef -corner slow $flow_dir/5_3_eco.spef
read_spef -corner fast $flow_dir/5_3_eco.spef
report_stage fill
write_db $flow_dir/6_1_fill.odb
