source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/3_place.odb
read_sdc $sdc_file
read_sdc $flow_dir/3_2_scan_stitch.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set database [ord::get_db]
set lanes {0 1 2 3}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc slvt_master {master} {
  set name [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]
  set found [[ord::get_db] findMaster $name]
  return [expr {$found eq "NULL" ? $master : $found}]
}

proc with_touch {inst script} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $held
}

proc set_master {inst name} {
  with_touch $inst {
    $inst swapMaster [[ord::get_db] findMaster $name]
  }
}

proc bterm_box {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# keep-out, lane_clk pin and lane pin groups
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [[$block getDieArea] xMax] && [$box yMin] == [[$block getDieArea] yMin]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "no keep-out blockage at the south-east corner"
}
lassign $keepout keepout_west - - keepout_north
lassign [bterm_box lane_clk] clock_pin_x - - -

foreach lane $lanes {
  set names [list "tx_lclk\[$lane\]" "tx_v\[$lane\]"]
  foreach bit {0 1 2 3 4 5 6 7} {
    lappend names "tx_d$lane\[$bit\]"
  }
  set boxes [lmap name $names {bterm_box $name}]
  dict set lane_pins $lane [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  lassign [bterm_box "tx_lclk\[$lane\]"] - y1 - y2
  dict set lane_clock_y $lane [expr {($y1 + $y2) / 2}]
}

# The lane stage cells are placed by hand on free sites and held FIRM, and detailed placement then
# moves the other cells out of their way. Fixed cells (taps, macros) and cells placed here block a
# site; a cell goes to the free spot nearest its target inside its window.
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc place_near {inst x y window} {
  global blocked block site_width
  lassign $window wx1 wy1 wx2 wy2
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set fence {}
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
    set fence [lmap boundary [[[$inst getGroup] getRegion] getBoundaries] {
      list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
    }]
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $wy1 || [$box yMax] > $wy2 || [$box xMax] <= $wx1 || [$box xMin] >= $wx2} {
      continue
    }
    set row_y [$box yMin]
    set row_x1 [$box xMin]
    set low [expr {max($wx1, $row_x1)}]
    set high [expr {min($wx2, [$box xMax])}]
    set busy {}
    foreach other $blocked {
      lassign $other bx1 by1 bx2 by2
      if {$by1 < [$box yMax] && $by2 > $row_y && $bx2 > $low && $bx1 < $high} {
        lappend busy [list $bx1 $bx2]
      }
    }
    set free_start $low
    foreach span [concat [lsort -integer -index 0 $busy] [list [list $high $high]]] {
      lassign $span start end
      set left [expr {$row_x1 + (($free_start - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
      set right [expr {$start - $width}]
      if {$right >= $left} {
        set want [expr {$row_x1 + round(double($x - $width / 2 - $row_x1) / $site_width) * $site_width}]
        set place_x [expr {min(max($want, $left), $row_x1 + (($right - $row_x1) / $site_width) * $site_width)}]
        set inside [expr {$fence eq ""}]
        foreach fence_box $fence {
          lassign $fence_box fx1 fy1 fx2 fy2
          if {$place_x >= $fx1 && $place_x + $width <= $fx2 && $row_y >= $fy1 && $row_y + $height <= $fy2} {
            set inside 1
          }
        }
        if {$place_x >= $left && $inside} {
          set cost [expr {abs($place_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $place_x $row_y [$row getOrient]]
          }
        }
      }
      set free_start [expr {max($free_start, $end)}]
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] in window $window"
  }
  lassign $best - place_x place_y orient
  with_touch $inst {
    $inst setOrient $orient
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus FIRM
  }
  lappend blocked [list $place_x $place_y [expr {$place_x + $width}] [expr {$place_y + $height}]]
}

# the branch in SLVT: clock mux, lane stages (launch flops, output inverters, forwarded-clock drivers)
set mux [$block findInst u_lane_clock_mux/u_mux]
set lane_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-9])/} [$inst getName]]} {
    lappend lane_cells $inst
  }
}
foreach inst [concat $mux $lane_cells] {
  with_touch $inst {
    $inst swapMaster [slvt_master [$inst getMaster]]
  }
}

# lane_clk sinks: each lane's launch flops and forwarded-clock driver go on its leaf, the rest of
# the domain on a branch that the tree builder takes over
set lane_clock_net [[$mux findITerm Y] getNet]
set branch_loads {}
foreach iterm [$lane_clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[regexp {^u_lane([0-9])/} [[$iterm getInst] getName] -> lane]} {
    dict lappend leaf_loads $lane $iterm
  } else {
    lappend branch_loads $iterm
  }
}
foreach lane $lanes {
  if {![dict exists $leaf_loads $lane] || [llength [dict get $leaf_loads $lane]] != 10} {
    error "lane $lane: expected nine launch flops and a forwarded-clock driver on lane_clk"
  }
}

proc clock_buffer {name master input_net} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    with_touch [$iterm getInst] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# trunk: north along the keep-out's west side, east above it, to the tap at the lane group's centre
set trunk_south [clock_buffer lane_trunk_south BUFx12_ASAP7_75t_SL $lane_clock_net]
set trunk_corner [clock_buffer lane_trunk_corner BUFx12_ASAP7_75t_SL [[$trunk_south findITerm Y] getNet]]
set tap [clock_buffer lane_tap BUFx12_ASAP7_75t_SL [[$trunk_corner findITerm Y] getNet]]
set leaves {}
foreach lane $lanes {
  set leaf [clock_buffer lane_leaf$lane BUFx4_ASAP7_75t_SL [[$tap findITerm Y] getNet]]
  move_loads [dict get $leaf_loads $lane] [[$leaf findITerm Y] getNet]
  lappend leaves $leaf
}
set branch [clock_buffer lane_branch BUFx4_ASAP7_75t_SL [[$trunk_corner findITerm Y] getNet]]
move_loads $branch_loads [[$branch findITerm Y] getNet]

# forwarded-clock delay, driver and output inverter choices; cells are placed at the widest choice
set delay_choices {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
set driver_choices {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set inverter_choices {INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL INVx3_ASAP7_75t_SL}
set output_inverters {}
foreach bterm [$block getBTerms] {
  if {[regexp {^tx_(d[0-9]|v)} [$bterm getName]]} {
    lappend output_inverters [[$bterm getNet] getFirstOutput]
  }
}

proc widest {names} {
  return [lindex [lsort -integer -index 0 [lmap name $names {list [[[ord::get_db] findMaster $name] getWidth] $name}]] end 1]
}
foreach lane $lanes {
  set_master [$block findInst u_lane$lane/u_forward_driver] [widest $driver_choices]
}
foreach iterm $output_inverters {
  set_master [$iterm getInst] [widest $inverter_choices]
}

# lane stages within 5 um of their pins: drivers and output inverters at the edge, flops behind
# them, the leaf beside the forwarded-clock driver
set reach [expr {[dbu 5.0] - $row_height}]
set lane_x [expr {[$core xMax] - $row_height}]
foreach lane $lanes {
  lassign [dict get $lane_pins $lane] x1 y1 x2 y2
  set window [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [$core xMax] [expr {$y2 + $reach}]]
  set clock_y [dict get $lane_clock_y $lane]
  set driver [$block findInst u_lane$lane/u_forward_driver]
  place_near $driver $lane_x $clock_y $window
  place_near [lindex $leaves $lane] $lane_x $clock_y $window
  set launch {}
  foreach inst $lane_cells {
    if {[string match u_lane$lane/* [$inst getName]] && $inst ne $driver} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      set target_y $clock_y
      foreach port [[$output getNet] getBTerms] {
        lassign [bterm_box [$port getName]] - py1 - py2
        set target_y [expr {($py1 + $py2) / 2}]
      }
      lappend launch [list $inst $target_y]
    }
  }
  # cells that drive a pin first, then the flops feeding them
  foreach entry [lsort -integer -index 1 $launch] {
    lassign $entry inst target_y
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && $target_y != $clock_y} {
      place_near $inst $lane_x $target_y $window
    }
  }
  foreach entry [lsort -integer -index 1 $launch] {
    lassign $entry inst target_y
    if {[$inst getPlacementStatus] ne "FIRM"} {
      set flop_target_y $target_y
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getPlacementStatus] eq "FIRM"} {
              set flop_target_y [[[$load getInst] getBBox] yMin]
            }
          }
        }
      }
      place_near $inst [expr {$lane_x - [dbu 1.5]}] $flop_target_y $window
    }
  }

  # The scan hop that each launch flop drives follows it, because a hop left at the flop's old
  # place loads the launch path with its wire.
  set hop_window [list [expr {$x1 - $reach - [dbu 6]}] [expr {$y1 - $reach}] [$core xMax] [expr {$y2 + $reach}]]
  foreach entry $launch {
    set inst [lindex $entry 0]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set hop [$other getInst]
        if {[string match scan_hop_* [$hop getName]] && [$hop getPlacementStatus] ne "FIRM"} {
          set box [$inst getBBox]
          place_near $hop [expr {[$box xMin] - [dbu 1]}] [$box yMin] $hop_window
        }
      }
    }
  }
}

# mux and first trunk buffer at the pin, the corner buffer off the keep-out's north-west corner
set south_window [list [expr {$clock_pin_x - [dbu 8]}] [$core yMin] [expr {$keepout_west - $site_width}] [expr {[$core yMin] + [dbu 8]}]]
place_near $mux $clock_pin_x [$core yMin] $south_window
place_near $trunk_south $clock_pin_x [$core yMin] $south_window
set corner_x [expr {$keepout_west - [dbu 1.0]}]
set corner_y [expr {$keepout_north + [dbu 1.0]}]
place_near $trunk_corner $corner_x $corner_y [list [expr {$corner_x - [dbu 8]}] $keepout_north [expr {$corner_x + [dbu 4]}] [expr {$keepout_north + [dbu 8]}]]

# tap at the centre of the four leaves, west of the lane cells; the branch buffer beside it
set leaf_ys [lmap leaf $leaves {[$leaf getBBox] yMin}]
set tap_x [expr {$lane_x - [dbu 6.0]}]
set tap_y [expr {([tcl::mathfunc::min {*}$leaf_ys] + [tcl::mathfunc::max {*}$leaf_ys]) / 2}]
set tap_window [list [expr {$tap_x - [dbu 6]}] [expr {$tap_y - [dbu 6]}] [expr {$tap_x + [dbu 3]}] [expr {$tap_y + [dbu 6]}]]
place_near $tap $tap_x $tap_y $tap_window
place_near $branch [expr {$tap_x - [dbu 2]}] $tap_y $tap_window

join_fences
global_connect

# Forwarded clock: the launch flop's clock-to-output and output inverter take about 100 ps at SS,
# more than any one buffer, so a delay cell goes ahead of the forwarded-clock driver. The pair whose
# delay comes nearest the data path at SS and at FF is kept. Offsets are measured from the leaf
# output, so the shared trunk adds no derate.
estimate_parasitics -placement
set_propagated_clock [get_clocks lane_clk]

proc lane_clock_arrival {pin corner side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ lane_clk \\^" [$path tag]]} {
          lappend found [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    error "no lane_clk arrival at [sta::get_full_name $pin] ($corner $side)"
  }
  return [tcl::mathfunc::$side {*}$found]
}


# 50 ps less the 10 ps uncertainty of tx_lclk
set window 40e-12
foreach lane $lanes {
  set driver [$block findInst u_lane$lane/u_forward_driver]
  set delay [odb::dbInst_create $block [$database findMaster [widest $delay_choices]] u_lane$lane/u_forward_delay]
  set delayed [odb::dbNet_create $block u_lane$lane/forward_delayed]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect [[$driver findITerm A] getNet]
  move_loads [list [$driver findITerm A]] $delayed
  [$delay findITerm Y] connect $delayed
  [$block findGroup link] addInst $delay
  lassign [dict get $lane_pins $lane] x1 y1 x2 y2
  place_near $delay $lane_x [dict get $lane_clock_y $lane] \
    [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [$core xMax] [expr {$y2 + $reach}]]
  lappend lane_cells $delay
}
set best {}
foreach combination [lmap delay $delay_choices {lmap driver $driver_choices {lmap inverter $inverter_choices {list $delay $driver $inverter}}}] {
  foreach choice [concat {*}$combination] {
    lassign $choice delay_master driver_master inverter_master
    foreach lane $lanes {
      set_master [$block findInst u_lane$lane/u_forward_delay] $delay_master
      set_master [$block findInst u_lane$lane/u_forward_driver] $driver_master
    }
    foreach iterm $output_inverters {
      set_master [$iterm getInst] $inverter_master
    }
    sta::worst_slack_cmd max
    set worst 1.0
    foreach corner {slow fast} {
      foreach lane $lanes {
        set leaf_pin [get_pins lane_leaf$lane/Y]
        set leaf_early [lane_clock_arrival $leaf_pin $corner min]
        set leaf_late [lane_clock_arrival $leaf_pin $corner max]
        set clock_pin [get_pins u_lane$lane/u_forward_driver/Y]
        set clock_early [expr {[lane_clock_arrival $clock_pin $corner min] - $leaf_early}]
        set clock_late [expr {[lane_clock_arrival $clock_pin $corner max] - $leaf_late}]
        foreach port [get_ports [list "tx_d$lane\[*\]" "tx_v\[$lane\]"]] {
          set pin [sta::get_port_pin $port]
          set data_early [expr {[lane_clock_arrival $pin $corner min] - $leaf_early}]
          set data_late [expr {[lane_clock_arrival $pin $corner max] - $leaf_late}]
          set worst [expr {min($worst, $window - ($data_late - $clock_early), $window + ($data_early - $clock_late))}]
        }
      }
    }
    puts [format "forwarded clock %-20s %-20s output %-18s worst window margin %6.1f ps" \
      $delay_master $driver_master $inverter_master [expr {$worst * 1e12}]]
    if {$best eq "" || $worst > [lindex $best 3]} {
      set best [list $delay_master $driver_master $inverter_master $worst]
    }
  }
}
lassign $best delay_master driver_master inverter_master
foreach lane $lanes {
  set_master [$block findInst u_lane$lane/u_forward_delay] $delay_master
  set_master [$block findInst u_lane$lane/u_forward_driver] $driver_master
}
foreach iterm $output_inverters {
  set_master [$iterm getInst] $inverter_master
}
puts "forwarded clock $delay_master then $driver_master, output inverters $inverter_master"

global_connect

# The branch cells and nets stay as built: no repair, resizing or buffering.
foreach inst [list $mux $trunk_south $trunk_corner $tap {*}$leaves {*}$lane_cells] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage lane_tree 1
write_db $flow_dir/4_1_lane_tree.odb
