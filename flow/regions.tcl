source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_5_scan_swap.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / 1000.0}}] \
  core_left core_bottom core_right core_top
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set boundary [ref_y $slice_boundary_y]
set west [ref_x $slice_west]
lassign [list [ref_x [lindex $link_strip 0]] [ref_y [lindex $link_strip 1]] $die_width [ref_y [lindex $link_strip 3]]] \
  link_west link_bottom link_east link_top

# lane stages and their pin nets stay as built: no repair, resizing or buffering
foreach inst [$block getInsts] {
  if {[string match {u_lane[0-9]/*} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^tx_(d\d|v|lclk)} [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Synthesis buffers go, because timing-driven placement and repair buffer the placed nets afresh.
remove_buffers

# Fences: each slice owns its half of the east part, and the link packer with the lane stages the
# strip in front of the lane pins.
set fences [dict create \
  slice0 [list [list $west $boundary $link_west $die_height] [list $link_west $link_top $die_width $die_height]] \
  slice1 [list [list $west 0 $link_west $boundary]] \
  link   [list [list $link_west $link_bottom $link_east $link_top]]]

# The boxes of a fence leave out the SRAMs with their halo and the keep-out, so that the fence area is
# what its cells can use.
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set origin_x [$core xMin]
set origin_y [$core yMin]
proc floor_to {value pitch origin} {
  return [expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}]
}
proc ceil_to {value pitch origin} {
  return [expr {$origin + int(ceil(double($value - $origin) / $pitch)) * $pitch}]
}

set halo [dbu $macro_halo]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list \
      [floor_to [expr {[$box xMin] - $halo}] $site_dbu $origin_x] [floor_to [expr {[$box yMin] - $halo}] $row_dbu $origin_y] \
      [ceil_to [expr {[$box xMax] + $halo}] $site_dbu $origin_x] [ceil_to [expr {[$box yMax] + $halo}] $row_dbu $origin_y]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list \
    [floor_to [$box xMin] $site_dbu $origin_x] [floor_to [$box yMin] $row_dbu $origin_y] \
    [ceil_to [$box xMax] $site_dbu $origin_x] [ceil_to [$box yMax] $row_dbu $origin_y]]
}

# stretches narrower than this hold too few cells to be worth a box
set narrowest [dbu 2.0]

dict for {name boxes} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $fence_type
  set area 0.0
  set count 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set x1 [dbu [snap [expr {max($x1, $core_left)}] $site_width $core_left]]
    set x2 [dbu [snap [expr {min($x2, $core_right)}] $site_width $core_left]]
    set y1 [dbu [snap [expr {max($y1, $core_bottom)}] $row_height $core_bottom]]
    set y2 [dbu [snap [expr {min($y2, $core_top)}] $row_height $core_bottom]]
    foreach free [subtract_boxes [list $x1 $y1 $x2 $y2] $obstacles $narrowest] {
      odb::dbBox_create $region {*}$free
      set area [expr {$area + ([lindex $free 2] - [lindex $free 0]) * ([lindex $free 3] - [lindex $free 1]) / 1e6}]
      incr count
    }
  }
  odb::dbGroup_create $region $name
  puts [format "fence %-7s %2d boxes, %.0f um2 free" $name $count $area]
}
join_fences

# A net that reaches the lane stages and other cells too gets a buffer of its own in front of the
# lane stages, because the resizer cannot buffer a net in front of dont_touch loads (RSZ-3006).
# Clock nets are left to the lane clock tree.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set lane_loads {}
  set other_loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
    if {[string match {u_lane[0-9]/*} [[$iterm getInst] getName]]} {
      lappend lane_loads $iterm
    } else {
      incr other_loads
    }
  }
  if {$clock || [llength $lane_loads] == 0 || $other_loads == 0} {
    continue
  }
  set lane_net [odb::dbNet_create $block "lane_input_$split"]
  set buffer [odb::dbInst_create $block $buffer_master "u_lane_input_buffer_$split"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lane_net
  [$block findGroup link] addInst $buffer
  foreach iterm $lane_loads {
    set lane_cell [$iterm getInst]
    $lane_cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $lane_net
    $lane_cell setDoNotTouch 1
  }
  puts "lane input [$net getName]: [llength $lane_loads] lane loads behind u_lane_input_buffer_$split"
  incr split
}
global_connect

report_stage regions
write_db $flow_dir/2_6_regions.odb
