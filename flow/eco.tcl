source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/4_2_scan_leaves.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/5_2_detail_route.spef
read_spef -corner fast $flow_dir/5_2_detail_route.spef

set block [ord::get_db_block]
set database [ord::get_db]

# SRAM clock leaves
# Each SRAM leaf was chosen on placement estimates, aimed 15 ps early at FF. On the routed wires its
# size and threshold voltage are set again, so that its SRAM is clocked no later than the earliest
# register launching into its inputs at FF, and no earlier at SS than the latest core_clk register
# less the 60 ps of skew that the release allows. Of the leaves that meet both, the one with the
# SRAM earliest at FF wins, for hold at the SRAM inputs. The guards cover the difference between
# this extraction and sign-off's (1.4 ps at most over the SRAMs of r07).
# In r04 an ICGx8DC found no room in the channel beside its SRAM, landed 25 um away, and its wire
# gave the SRAM clock pin 66.5 ps of slew at TT and a hold miss at the SRAM inputs, so a wider leaf
# only takes row neighbours that are free to move, and grows away from its SRAM.
proc row_gap {leaf} {
  set box [$leaf getBBox]
  set left [expr {[$box xMin] - [dbu 20]}]
  set right [expr {[$box xMax] + [dbu 20]}]
  set gap_left $left
  set gap_right $right
  foreach inst [[ord::get_db_block] getInsts] {
    set other [$inst getBBox]
    if {$inst eq $leaf || ![$inst isPlaced] || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax] || [$other xMax] <= $left || [$other xMin] >= $right} {
      continue
    }
    if {[$other xMax] <= [$box xMin]} {
      set gap_left [expr {max($gap_left, [$other xMax])}]
    } elseif {[$other xMin] >= [$box xMax]} {
      set gap_right [expr {min($gap_right, [$other xMin])}]
    } else {
      error "[$inst getName] overlaps [$leaf getName]"
    }
  }
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$boundary yMax] <= [$box yMin] || [$boundary yMin] >= [$box yMax]} {
        continue
      }
      foreach edge [list [$boundary xMin] [$boundary xMax]] {
        if {$edge <= [$box xMin]} {
          set gap_left [expr {max($gap_left, $edge)}]
        } elseif {$edge >= [$box xMax]} {
          set gap_right [expr {min($gap_right, $edge)}]
        }
      }
    }
  }
  return [expr {$gap_right - $gap_left}]
}

# Cells that a leaf of the given width would cover, growing away from its SRAM, or "blocked" where
# a fixed cell, a fence edge or the core edge is in the way.
proc leaf_room {leaf width west} {
  set block [ord::get_db_block]
  set box [$leaf getBBox]
  if {$west} {
    set low [expr {[$box xMax] - $width}]
    set high [$box xMax]
  } else {
    set low [$box xMin]
    set high [expr {[$box xMin] + $width}]
  }
  set core [$block getCoreArea]
  if {$low < [$core xMin] || $high > [$core xMax]} {
    return blocked
  }
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$boundary yMax] <= [$box yMin] || [$boundary yMin] >= [$box yMax]} {
        continue
      }
      foreach edge [list [$boundary xMin] [$boundary xMax]] {
        if {$edge > $low && $edge < $high} {
          return blocked
        }
      }
    }
  }
  set covered {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {$inst eq $leaf || ![$inst isPlaced] || [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax] ||
        [$other xMax] <= $low - [dbu 2] || [$other xMin] >= $high + [dbu 2]} {
      continue
    }
    if {[$other xMax] > $low && [$other xMin] < $high && ([$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock])} {
      return blocked
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend covered $inst
    }
  }
  return $covered
}

# worst slew at a pin at SS, in ps
proc pin_slew {pin} {
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes_matching slow] max 0 1])}]
    }
  }
  return $worst
}

# latest core_clk register at SS
set latest_register 0.0
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [$cell name]] || [string match fakeram* [$cell name]] || [catch {clock_arrival_at $pin slow} arrival]} {
    continue
  }
  set latest_register [expr {max($latest_register, $arrival)}]
}
set sram_skew_floor [expr {$latest_register - 60 + 4}]
set sram_fast_guard 2
puts [format "eco            latest core_clk register %.1f ps at SS, SRAM clock pins from %.1f ps" $latest_register $sram_skew_floor]

# An SRAM clock pin at 55 ps at SS is at about 50 ps at TT, under the 60 ps that the clock report allows.
set sram_clock_slew 55
proc leaf_score {offset slow slew} {
  global sram_clock_slew sram_fast_guard sram_skew_floor
  return [expr {($slew > $sram_clock_slew ? 10000 + $slew : 0) + ($offset > -$sram_fast_guard ? 1000 + $offset : 0) +
    ($slow < $sram_skew_floor ? 10 * ($sram_skew_floor - $slow) : 0) + $offset}]
}
set changed {}
set resized 0
foreach leaf [$block getInsts] {
  if {![string match *_ram_clock_leaf [$leaf getName]]} {
    continue
  }
  set master [[$leaf getMaster] getName]
  set family [expr {[string match ICG* $master] ? "ICG" : "BUF"}]
  set sram [$block findInst [string map {_clock_leaf {}} [$leaf getName]]]
  set sram_pin [get_pins [$sram getName]/clk]
  set target [tcl::mathfunc::min {*}[lmap pin [launching_registers $sram] {clock_arrival_at $pin fast}]]
  set before [clock_arrival_at $sram_pin fast]
  set before_slow [clock_arrival_at $sram_pin slow]

  set gap [row_gap $leaf]
  set west [expr {[[$leaf getBBox] xMax] <= [[$sram getBBox] xMin]}]
  set east_edge [[$leaf getBBox] xMax]
  set best {}
  set trials {}
  foreach size [dict get $sram_leaf_sizes $family] {
    foreach flavour {SL L R} {
      set size_master [$database findMaster [regsub {_SL$} $size _$flavour]]
      if {$size_master eq "NULL"} {
        continue
      }
      set room [expr {[$size_master getWidth] <= $gap ? {} : [leaf_room $leaf [$size_master getWidth] $west]}]
      if {$room eq "blocked"} {
        continue
      }
      $leaf swapMaster $size_master
      set offset [expr {[clock_arrival_at $sram_pin fast] - $target}]
      set slow [clock_arrival_at $sram_pin slow]
      set slew [pin_slew $sram_pin]
      set score [leaf_score $offset $slow $slew]
      lappend trials [list [$size_master getName] $offset $score $slew $slow $room]
      if {$best eq "" || $score < [lindex $best 2]} {
        set best [lindex $trials end]
      }
    }
  }
  lassign $best chosen offset score slew slow room
  $leaf swapMaster [$database findMaster $chosen]
  if {$west} {
    $leaf setPlacementStatus PLACED
    $leaf setLocation [expr {$east_edge - [[$leaf getMaster] getWidth]}] [lindex [$leaf getLocation] 1]
    $leaf setPlacementStatus FIRM
  }
  puts [format "%s: %s to %s in a gap of %.2f um, %d row cells moved aside, SRAM at %+.1f ps from its earliest launching register at FF (was %+.1f), at %.1f ps at SS (was %.1f), clock pin slew %.1f ps at SS" \
    [$leaf getName] $master $chosen [expr {$gap / 1000.0}] [llength $room] $offset [expr {$before - $target}] $slow $before_slow $slew]
  if {$chosen ne $master} {
    lappend changed $leaf {*}$room
    incr resized
  }

  # A leaf that no size brings in time moves up one net, to the input of its parent net's driver.
  # The routed wire of that move is not known here, so each size's arrival is taken as on the old
  # net less the driver's delay and less 10 ps: on r07's routed wires the first reorder SRAM, moved
  # so, came out 9.9 ps earlier at FF and 10.2 ps at SS than the driver's delay alone gave. The move
  # is made with the size that scores best, if that beats staying. In r07 three reorder SRAMs stayed
  # 2 to 13 ps late at their largest leaf.
  if {$offset > -$sram_fast_guard} {
    set leaf_input [$leaf findITerm [expr {$family eq "ICG" ? "CLK" : "A"}]]
    set parent_net [$leaf_input getNet]
    set driver [[$parent_net getFirstOutput] getInst]
    set driver_input [$driver findITerm A]
    if {$driver_input eq "NULL" || [$driver_input getNet] eq "NULL" ||
        [catch {list [clock_arrival_at [get_pins [$driver getName]/Y] fast] [clock_arrival_at [get_pins [$driver getName]/A] fast] \
          [clock_arrival_at [get_pins [$driver getName]/Y] slow] [clock_arrival_at [get_pins [$driver getName]/A] slow]} arrivals]} {
      puts "[$leaf getName]: no net above [$parent_net getName], stays late"
      continue
    }
    lassign $arrivals output_fast input_fast output_slow input_slow
    set moved {}
    foreach trial $trials {
      lassign $trial trial_master trial_offset trial_score trial_slew trial_slow trial_room
      set trial_offset [expr {$trial_offset - ($output_fast - $input_fast) - 10}]
      set trial_slow [expr {$trial_slow - ($output_slow - $input_slow) - 10}]
      set trial_score [leaf_score $trial_offset $trial_slow $trial_slew]
      if {$moved eq "" || $trial_score < [lindex $moved 2]} {
        set moved [list $trial_master $trial_offset $trial_score $trial_slew $trial_slow $trial_room]
      }
    }
    set above [$driver_input getNet]
    if {[lindex $moved 2] < $score} {
      lassign $moved moved_master moved_offset moved_score moved_slew moved_slow moved_room
      $leaf swapMaster [$database findMaster $moved_master]
      if {$west} {
        $leaf setPlacementStatus PLACED
        $leaf setLocation [expr {$east_edge - [[$leaf getMaster] getWidth]}] [lindex [$leaf getLocation] 1]
        $leaf setPlacementStatus FIRM
      }
      foreach net [list $parent_net $above] {
        dict set held $net [$net isDoNotTouch]
        $net setDoNotTouch 0
      }
      $leaf_input disconnect
      $leaf_input connect $above
      foreach net [list $parent_net $above] {
        $net setDoNotTouch [dict get $held $net]
      }
      if {$chosen eq $master} {
        incr resized
      }
      lappend changed $leaf {*}$moved_room
      puts [format "%s: moved from %s to %s as %s, estimated at %+.1f ps from its earliest launching register at FF and at %.1f ps at SS" \
        [$leaf getName] [$parent_net getName] [$above getName] $moved_master $moved_offset $moved_slow]
    } else {
      puts [format "%s: stays on %s, best on %s estimated at %+.1f ps at FF and %.1f ps at SS" \
        [$leaf getName] [$parent_net getName] [$above getName] [lindex $moved 1] [lindex $moved 4]]
    }
  }
}


# Only the changed cells may move while they are legalized.
# Global route follows the edits below incrementally, so it starts before them: nets that repair
# makes before the start get no guides and stay unrouted.
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal [join $signal_layers -] -clock M4-$top_layer
global_route -start_incremental

# lane clock mux select
# Global placement pulled the select inverter of the lane clock mux to the scan_mode pin, 115 um from
# its mux, whose select then switched in 377 ps at SS. Both are dont_touch with the lane branch, so
# no repair reaches them, and the inverter is moved beside its mux.
set mux [$block findInst u_lane_clock_mux/u_mux]
set inverter [$block findInst u_lane_clock_mux/u_select_inverter]
lassign [$mux getLocation] mux_x mux_y
$inverter setDoNotTouch 0
$inverter setLocation [expr {$mux_x - [[$inverter getMaster] getWidth]}] $mux_y
$inverter setDoNotTouch 1
lappend changed $inverter

# hold on the extracted wires
# The edits above move SRAM clock edges, and the flow's hold repair ran on global-route parasitics.
# Hold is repaired once more at SS and FF on the routed wires, and the new buffers are placed and
# routed with the resized leaves. scan_mode keeps its hold false path, as in the tree repair. The
# lane outputs leave dont_touch stages, and with both corners in one session their forwarded clock
# mixes the corners' latencies (-70 ps at tx_d2[3] on r04's routed wires); left in, they stopped the
# repair at its first endpoint. Their windows are judged one corner at a time by the lane window script.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
set_false_path -hold -from [get_ports scan_mode]
set_false_path -hold -to [get_ports {tx_d* tx_v* tx_lclk*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco            hold repair added [expr {[llength [$block getInsts]] - [dict size $before]}] buffers"

# drivers of slow nets
# repair_design leaves a net that the estimate puts just under the kit's 320 ps slew limit as it
# is, and on the routed wires of r05 the 64 loads of u_decoder/net10127 saw 321 ps at SS. Each
# net over 95% of the limit at SS or FF gets its buffer or inverter sized up in place to the
# smallest size that leaves that margin. In r07 the only such driver had room for BUFx10 alone,
# which left its net at 323 ps, so a size wider than the gap of its row frees the row's cells
# within 2 um of it, and the legalizer moves them aside. A net that is dont_touch because it feeds a
# placed tree, such as the one from scan_mode to the test-enable tree and the lane clock mux (664 ps
# at SS in r07), still gets its driver sized. So does a buffer of an enable or test-enable tree
# (named after its net, <net>_buffer_<n>), which the tree repair places dont_touch: in r07 one of them
# left the next level's input at 321.2 ps. Other dont_touch drivers, the lane stages', stay as they are.
set slew_target 304
proc net_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach vertex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] {
      foreach corner {slow fast} {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes_matching $corner] max 0 1])}]
        }
      }
    }
  }
  return $worst
}
set drive_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
set slew_limit 320
set split_buffers 0
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set slow_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[$driver isDoNotTouch] && ![regexp {^[^/]+_buffer_[0-9]+$} [$driver getName]]} {
    continue
  }
  set slew [net_slew $net]
  if {$slew <= $slew_target} {
    continue
  }
  incr slow_nets
  set master [[$driver getMaster] getName]
  set driver_held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  if {[regexp {^(BUF|INV)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> family size library]} {
    set candidates [lrange [dict get $drive_sizes $family] [expr {[lsearch [dict get $drive_sizes $family] $family$size] + 1}] end]
  } elseif {[regexp {^(\w+?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> family size library]} {
    # a logic gate takes the stronger sizes of its own function, as the enable tree's OR3x1 did in r07
    set found {}
    foreach other_library [$database getLibs] {
      foreach cell [$other_library getMasters] {
        if {[regexp "^${family}x(\\d+)_${library}\$" [$cell getName] -> other_size] && $other_size > $size &&
            ![llength [lmap pattern $dont_use_cells {expr {[string match $pattern [$cell getName]] ? 1 : [continue]}}]]} {
          lappend found [list ${family}x$other_size $other_size]
        }
      }
    }
    set candidates [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
  } else {
    set candidates {}
  }
  if {![llength $candidates]} {
    puts [format "%s: %.1f ps, driver %s has no stronger size, left as it is" [$net getName] $slew $master]
    $driver setDoNotTouch $driver_held
    continue
  }
  set gap [row_gap $driver]
  set chosen $master
  set chosen_slew $slew
  foreach candidate $candidates {
    set candidate_master [$database findMaster ${candidate}_$library]
    if {$candidate_master eq "NULL"} {
      continue
    }
    $driver swapMaster $candidate_master
    set chosen [$candidate_master getName]
    set chosen_slew [net_slew $net]
    if {$chosen_slew <= $slew_target} {
      break
    }
  }
  $driver swapMaster [$database findMaster $chosen]
  $driver setDoNotTouch $driver_held
  puts [format "%s: %.1f ps, driver %s %s to %s in a gap of %.2f um, %.1f ps" [$net getName] $slew [$driver getName] $master $chosen [expr {$gap / 1000.0}] $chosen_slew]
  if {$chosen ne $master} {
    lappend changed $driver
  }
  # A net that the largest driver leaves over the limit is too long for one wire. It gets a buffer at
  # the centre of its loads, which drives two more, one at the centre of each half of the loads cut
  # across the longer side, so that no wire is much over 150 um. In r07 the net from scan_mode into
  # the test-enable tree and the lane clock mux spanned the die and read 484 ps with a BUFx24 on it.
  if {$chosen_slew > $slew_limit} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [centre [$iterm getInst]] $axis]}]] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    incr split_buffers
    set root [odb::dbInst_create $block [$database findMaster BUFx16f_ASAP7_75t_R] slow_net_buffer_$split_buffers]
    set root_net [odb::dbNet_create $block slow_net_buffer_${split_buffers}_out]
    [$root findITerm A] connect $net
    [$root findITerm Y] connect $root_net
    $root setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $root setPlacementStatus PLACED
    lappend changed $root
    foreach group [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
      incr split_buffers
      set buffer [odb::dbInst_create $block [$database findMaster BUFx16f_ASAP7_75t_R] slow_net_buffer_$split_buffers]
      set buffer_net [odb::dbNet_create $block slow_net_buffer_${split_buffers}_out]
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $buffer_net
      foreach iterm $group {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $buffer_net
        $load setDoNotTouch $held
      }
      set xs [lmap iterm $group {lindex [centre [$iterm getInst]] 0}]
      set ys [lmap iterm $group {lindex [centre [$iterm getInst]] 1}]
      $buffer setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      lappend changed $buffer
    }
    $net setDoNotTouch $net_held
    puts [format "%s: loads cut in two under slow_net_buffer_%d and %d, both under slow_net_buffer_%d" [$net getName] \
      [expr {$split_buffers - 1}] $split_buffers [expr {$split_buffers - 2}]]
  }
  if {[[$database findMaster $chosen] getWidth] > $gap} {
    set box [$driver getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {$inst ne $driver && [$inst getPlacementStatus] eq "PLACED" && [$other yMin] == [$box yMin] &&
          [$other xMax] >= [$box xMin] - [dbu 2] && [$other xMin] <= [$box xMax] + [dbu 2]} {
        lappend changed $inst
      }
    }
  }
}
puts "eco            nets over [expr {$slew_target}] ps: $slow_nets"

if {[llength $changed]} {
  set unlocked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  remove_fillers

  # New buffers inside a fence join it, or the legalizer would have to find them room outside.
  join_fences
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Every signal net is routed again, not only those of the changed cells. On r10's layout the
  # router, keeping the other wires, stopped in its third pass with DRT-1231 (no access point) on
  # two flop pins far from any change, after 42 minutes. A route from empty wires is the same
  # work as the detailed route stage, which ran clean on this placement.
  global_route -end_incremental
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/eco.drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  set violations 0
}

write_db $flow_dir/5_3_eco.odb

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_3_eco.spef
read_spef -corner slow $flow_dir/5_3_eco.spef
read_spef -corner fast $flow_dir/5_3_eco.spef
set summary [format "%-14s leaves resized %d, cells changed %d, violations %d" eco $resized [llength $changed] $violations]
puts $summary
set channel [open $report_dir/summary.txt a]
puts $channel $summary
close $channel
report_check_types -max_slew -max_capacitance -violators
report_stage eco
