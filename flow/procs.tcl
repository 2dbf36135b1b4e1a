set stage_start [clock seconds]

proc snap {value pitch {offset 0.0}} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

proc dbu {microns} {
  return [expr {round($microns * 1000)}]
}

# floorplan table coordinates scale with the outline
proc ref_x {x} {
  global reference_outline
  set die [[ord::get_db_block] getDieArea]
  return [expr {$x * [$die dx] / 1000.0 / [lindex $reference_outline 0]}]
}

proc ref_y {y} {
  global reference_outline
  set die [[ord::get_db_block] getDieArea]
  return [expr {$y * [$die dy] / 1000.0 / [lindex $reference_outline 1]}]
}

# Before placement the cells of a fenced unit join its group by name. Once placed, a cell without a
# group joins the fence that it lies in, whatever its name, because legalization would otherwise have
# to move it out. A cell in a gap that a fence surrounds (beside an SRAM) joins that fence too. A
# buffer named after a fenced unit but placed outside the fence stays outside.
proc join_fences {} {
  global fence_members
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getGroup] ne "NULL" || ![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
      continue
    }
    if {![$inst isPlaced]} {
      dict for {fence patterns} $fence_members {
        foreach pattern $patterns {
          if {[string match $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
            [$block findGroup $fence] addInst $inst
          }
        }
      }
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {[$inst getGroup] eq "NULL" && [$boundary xMin] <= $x && $x < [$boundary xMax] && [$boundary yMin] <= $y && $y < [$boundary yMax]} {
          [$block findGroup [$region getName]] addInst $inst
        }
      }
    }
    foreach region [$block getRegions] {
      set boundaries [$region getBoundaries]
      set left [tcl::mathfunc::min {*}[lmap boundary $boundaries {$boundary xMin}]]
      set bottom [tcl::mathfunc::min {*}[lmap boundary $boundaries {$boundary yMin}]]
      set right [tcl::mathfunc::max {*}[lmap boundary $boundaries {$boundary xMax}]]
      set top [tcl::mathfunc::max {*}[lmap boundary $boundaries {$boundary yMax}]]
      if {[$inst getGroup] eq "NULL" && $left <= $x && $x < $right && $bottom <= $y && $y < $top} {
        [$block findGroup [$region getName]] addInst $inst
      }
    }
  }
}

# A few repair buffers stay pushed out of a full fence after every legalization round (about 20 of
# 7,000 in r05's tree repair). They leave the fence where they stand, a site or two from its edge.
proc leave_full_fences {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set group [$block findGroup [$region getName]]
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set inside 0
      foreach boundary $boxes {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        $group removeInst $inst
        puts "[$inst getName] leaves fence [$region getName]"
      }
    }
  }
}

# latest rising arrival of core_clk or fetch_clk at a clock pin at one corner of the flow, in ps
proc clock_arrival_at {pin corner} {
  sta::worst_slack_cmd max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ (core_clk|fetch_clk) \\^" [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no clock arrival at [get_full_name $pin] at $corner"
  }
  return [tcl::mathfunc::max {*}$found]
}

# clock pins of the registers that launch into the inputs of an SRAM
proc launching_registers {sram} {
  set inputs {}
  foreach pin [get_pins [$sram getName]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::Pin_is_top_level_port $start] || ![get_property $start is_register_clock] ||
        [string match fakeram* [get_property [get_cells -of_objects $start] ref_name]]} {
      continue
    }
    lappend registers $start
  }
  return $registers
}

# Rectangle {x1 y1 x2 y2} less a list of such rectangles, in bands cut at their y edges; each band
# keeps its free stretches no narrower than narrowest, and bands with the same stretches are joined.
proc subtract_boxes {box obstacles narrowest} {
  lassign $box x1 y1 x2 y2
  set edges [list $y1 $y2]
  foreach obstacle $obstacles {
    foreach y [list [lindex $obstacle 1] [lindex $obstacle 3]] {
      if {$y > $y1 && $y < $y2} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set stretches [list [list $x1 $x2]]
    foreach obstacle $obstacles {
      lassign $obstacle left lower right upper
      if {$upper <= $bottom || $lower >= $top} {
        continue
      }
      set remaining {}
      foreach stretch $stretches {
        lassign $stretch start end
        if {$right <= $start || $left >= $end} {
          lappend remaining $stretch
          continue
        }
        if {$left > $start} {
          lappend remaining [list $start $left]
        }
        if {$right < $end} {
          lappend remaining [list $right $end]
        }
      }
      set stretches $remaining
    }
    foreach stretch $stretches {
      lassign $stretch start end
      if {$end - $start >= max($narrowest, 1)} {
        lappend boxes [list $start $bottom $end $top]
      }
    }
  }
  set joined {}
  foreach box [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 0 $boxes]]] {
    set match -1
    for {set i 0} {$i < [llength $joined]} {incr i} {
      lassign [lindex $joined $i] left lower right upper
      if {$left == [lindex $box 0] && $right == [lindex $box 2] && $upper == [lindex $box 1]} {
        set match $i
        break
      }
    }
    if {$match >= 0} {
      lset joined $match 3 [lindex $box 3]
    } else {
      lappend joined $box
    }
  }
  return $joined
}

proc report_stage {stage {placed 0}} {
  global report_dir stage_start
  set block [ord::get_db_block]
  set cells 0
  set flops 0
  set slvt 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
  }
  if {$placed} {
    estimate_parasitics -placement
  }
  set wns [sta::format_time [sta::worst_slack_cmd max] 1]
  set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
  set summary [format "%-14s cells %6d flops %5d macros %2d slvt %4.1f%% %s wns %s tns %s time %ds" \
    $stage $cells $flops $macros [expr {100.0 * $slvt / max($cells, 1)}] \
    [string trim [report_design_area_string]] $wns $tns [expr {[clock seconds] - $stage_start}]]
  set details [format "%-14s fences %s\n%-14s slow %s" $stage [fence_fill] $stage [group_slacks]]
  puts $summary
  puts $details
  set channel [open $report_dir/summary.txt a]
  puts $channel $summary
  puts $channel $details
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report_dir/$stage.paths.rpt
  report_checks -path_delay max -corner slow -digits 1
}

# cell area over free area in each fence
proc fence_fill {} {
  set block [ord::get_db_block]
  set fills {}
  foreach region [$block getRegions] {
    set area 0.0
    foreach boundary [$region getBoundaries] {
      set area [expr {$area + [$boundary getDX] * [$boundary getDY] / 1e6}]
    }
    set members 0.0
    foreach inst [[$block findGroup [$region getName]] getInsts] {
      set master [$inst getMaster]
      set members [expr {$members + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    lappend fills [format "%s %.0f/%.0f um2 %.1f%%" [$region getName] $members $area [expr {100.0 * $members / max($area, 1.0)}]]
  }
  return [join $fills ", "]
}

# worst and total negative setup slack of each path group at the slow corner, in ps
proc group_slacks {} {
  set slacks {}
  foreach group [lsort [sta::path_group_names]] {
    set paths [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -path_group [list $group] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay max -scenes [sta::find_scene slow] -path_group [list $group]]
    if {[llength $worst] == 0} {
      continue
    }
    lappend slacks [format "%s %.1f/%.1f" $group [get_property [lindex $worst 0] slack] $total]
  }
  return [join $slacks ", "]
}

proc report_design_area_string {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return [format "area %.0f um2 util %.1f%%" $area [expr {100.0 * $area / $core_area}]]
}

# The legalizer's own fence mode reorders the cells of each fence and undoes global placement (59%
# more wire length and -280 ns of TNS on the first placed run). The fences are therefore lifted for
# detailed_placement and put back after it. A fence cell that legalization pushes out of its boxes is
# moved back in and legalized again, and a cell of no fence that lands in one joins it.
proc legalize_in_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set name [$region getName]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set group [$block findGroup $name]
    set members [$group getInsts]
    foreach inst $members {
      $group removeInst $inst
    }
    lappend fences [list $name [$region getRegionType] $boxes $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }

  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set moved 1
  for {set round 1} {$round <= 4 && $moved > 0} {incr round} {
    detailed_placement
    set fenced {}
    set moved 0
    set joined 0
    foreach fence $fences {
      lassign $fence name type boxes members
      foreach inst $members {
        dict set fenced $inst 1
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest {}
        set distance -1
        set inside 0
        foreach fence_box $boxes {
          lassign $fence_box left bottom right top
          if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            set inside 1
          }
          set dx [expr {max(0, max($left - $x, $x - $right))}]
          set dy [expr {max(0, max($bottom - $y, $y - $top))}]
          if {$distance < 0 || $dx + $dy < $distance} {
            set distance [expr {$dx + $dy}]
            set nearest $fence_box
          }
        }
        if {$inside} {
          continue
        }
        # a little inside the edge, so that the next pass finds room on the fence side
        lassign $nearest left bottom right top
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set inset_x [expr {min(2000, ($right - $left - $width) / 2)}]
        set inset_y [expr {min(2000, ($top - $bottom - $height) / 2)}]
        set new_x [expr {min(max([$box xMin], $left + $inset_x), $right - $inset_x - $width)}]
        set new_y [expr {min(max([$box yMin], $bottom + $inset_y), $top - $inset_y - $height)}]
        set new_x [expr {[$core xMin] + (($new_x - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
        set new_y [expr {[$core yMin] + (($new_y - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
        $inst setLocation $new_x $new_y
        incr moved
      }
    }

    # a cell of no fence that overlaps one joins it, and the next round moves it fully inside
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {[dict exists $fenced $inst] || ![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
        continue
      }
      set box [$inst getBBox]
      for {set index 0} {$index < [llength $fences]} {incr index} {
        foreach fence_box [lindex $fences $index 2] {
          lassign $fence_box left bottom right top
          if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom && ![dict exists $fenced $inst]} {
            lset fences $index 3 [concat [lindex $fences $index 3] [list $inst]]
            dict set fenced $inst 1
            incr joined
          }
        }
      }
    }
    incr moved $joined
    puts "legalization round $round: $moved cells moved into their fence, $joined of them joined it"
  }
  if {$moved > 0} {
    detailed_placement
  }

  foreach fence $fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}
