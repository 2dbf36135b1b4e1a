source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_verilog $netlist_file
link_design dsc_link
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# outline from the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

if {$outline_frozen ne {}} {
  lassign $outline_frozen die_width die_height
} else {
  set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio)}]
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
  set die_height [expr {ceil(($core_width * $aspect_ratio + 2 * $core_margin) / 2.16) * 2.16}]
}
puts [format "outline %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# PLL keep-out at the south-east corner: rows end at its west side, no cells and no wires below M8
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
create_blockage -region $keepout
set keepout_west [dbu [lindex $keepout 0]]
set keepout_top [dbu [lindex $keepout 3]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMax] <= $keepout_west} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_west - [$box xMin]) / [$site getWidth]}]
  set row_name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $site [$box xMin] [$box yMin] $orientation HORIZONTAL $sites [$site getWidth]
}
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    {*}[lmap value $keepout {dbu $value}]
}

report_stage floorplan
write_db $flow_dir/2_1_floorplan.odb
