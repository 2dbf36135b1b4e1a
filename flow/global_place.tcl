source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_6_regions.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Global placement counts a placement blockage into the fixed area of every fence, which overfills
# the link strip (GPL-0301). The rows already stop at the keep-out, so its blockage is lifted for
# this step and put back after it.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

join_fences
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

report_stage global_place 1
write_db $flow_dir/3_1_global_place.odb
