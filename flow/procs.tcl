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

# Cells of a fenced unit join its group. A buffer that placement added at the top level and left
# inside a fence joins that fence too, because legalization would otherwise have to move it out.
proc join_fences {} {
  global fence_members
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getGroup] ne "NULL" || ![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
      continue
    }
    dict for {fence patterns} $fence_members {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          [$block findGroup $fence] addInst $inst
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
    if {[$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {[$boundary xMin] <= $x && $x < [$boundary xMax] && [$boundary yMin] <= $y && $y < [$boundary yMax]} {
          [$block findGroup [$region getName]] addInst $inst
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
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
  puts $summary
  set channel [open $report_dir/summary.txt a]
  puts $channel $summary
  close $channel
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/$stage.paths.rpt
  report_checks -path_delay max -corner slow -digits 1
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
