source flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# flow settings against the floorplan and scan targets
check {$utilization == 0.52 && $aspect_ratio == 1.5} "outline settings: 52% starting utilization, 3:2 taller than wide"
check {$keepout_size == 35.0 && $keepout_layers eq {M1 M2 M3 M4 M5 M6 M7}} "keep-out settings: 35 um square on M1 to M7"
check {$scan_chains == 8} "eight scan chains"
check {[lindex $signal_layers 1] eq "M7"} "signals route up to M7"
check {"DFFHQx4_ASAP7*" in $dont_use_cells} "DFFHQx4 barred"

# outline and utilization
check {abs($height / $width - 1.5) < 0.02} [format "outline %.2f x %.2f um is 3:2, taller than wide" $width $height]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set logic_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr logic_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check {$used <= 70.0} [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2) at most 70%%" $used $cell_area $macro_area]

# SLVT share, physical-only cells (taps, fillers, decaps) aside
# Synthesis maps about a quarter of the cells to SLVT and the repair stage swaps them back, so a
# database from before repair is not held to the limit, and the line says so.
set slvt_share [expr {100.0 * $slvt_count / max($logic_count, 1)}]
set slvt_line [format "SLVT %.1f%% of %d standard cells (%d), at most 25%%" $slvt_share $logic_count $slvt_count]
if {[info exists ::env(BEFORE_REPAIR)] && $::env(BEFORE_REPAIR) eq "1"} {
  puts "skip  $slvt_line: judged from the repaired database on"
} else {
  check {$logic_count > 0 && $slvt_share <= 25.0} $slvt_line
}

foreach region [$block getRegions] {
  set area 0.0
  set blocked 0.0
  foreach boundary [$region getBoundaries] {
    set area [expr {$area + [um [$boundary getDX]] * [um [$boundary getDY]]}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set dx [expr {min([$box xMax], [$boundary xMax]) - max([$box xMin], [$boundary xMin])}]
        set dy [expr {min([$box yMax], [$boundary yMax]) - max([$box yMin], [$boundary yMin])}]
        if {$dx > 0 && $dy > 0} {
          set blocked [expr {$blocked + [um $dx] * [um $dy]}]
        }
      }
    }
  }
  set members 0.0
  foreach inst [[$block findGroup [$region getName]] getInsts] {
    set master [$inst getMaster]
    set members [expr {$members + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set fill [expr {100.0 * $members / max($area - $blocked, 1.0)}]
  check {$fill <= 70.0} [format "fence %s: cells %.0f um2 in %.0f um2 free, %.1f%%" [$region getName] $members [expr {$area - $blocked}] $fill]
}

# keep-out: no cells, pins or wires on M1 to M7
set keepout [list [expr {[$die xMax] - round($keepout_size * 1000)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round($keepout_size * 1000)}]]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
check {[llength $intruders] == 0} "keep-out free of cells [lrange $intruders 0 4]"
set crossing {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    if {[overlaps $boundary {*}$keepout]} {
      lappend crossing "[$region getName]/keep-out"
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && [overlaps $boundary [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend crossing "[$region getName]/[$inst getName]"
      }
    }
  }
}
check {[llength $crossing] == 0} "fence boxes clear of the SRAMs and the keep-out [lrange [lsort -unique $crossing] 0 4]"
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $keepout 0] && [$box yMax] >= [lindex $keepout 3]} {
    set blocked 1
  }
}
check {$blocked} "keep-out under a placement blockage"
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMax] >= [lindex $keepout 3]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
check {[llength [lsort -unique $obstructed]] == 7} "keep-out obstructed on [lsort -unique $obstructed]"
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $low_layers && [overlaps $box {*}$keepout]} {
        lappend wires "[$net getName]/[[$box getTechLayer] getName]"
      }
    }
  }
  # dbWire getBBox returns an object that Tcl cannot read, so the wire's points are decoded
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lassign $keepout left bottom right top
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      lassign [$decoder getPoint] x y
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        lappend wires [$net getName]
        break
      }
    }
  }
}
check {[llength $wires] == 0} "keep-out free of wires below M8 [lrange [lsort -unique $wires] 0 4]"
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box {*}$keepout]} {
        lappend pins [$bterm getName]
      }
    }
  }
}
check {[llength $pins] == 0} "keep-out free of pins below M8 $pins"

# pin sides and layers
proc pin_place {name} {
  global block die
  set bterm [$block findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  return [list $edge [[$box getTechLayer] getName] [um $x] [um $y]]
}

set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $name] edge layer x y
  set expected [expr {[regexp {^(s_axis|core_|fetch_|scan_)} $name] ? "west" :
                      [regexp {^ring_} $name] ? "north" : [regexp {^lane_} $name] ? "south" : "east"}]
  set layers [expr {$expected in {west east} ? {M4 M6} : {M5 M7}}]
  if {$edge ne $expected || $layer ni $layers} {
    lappend wrong "$name:$edge/$layer"
  }
}
check {[llength $wrong] == 0} "every pin on its edge and layer [lrange $wrong 0 5]"

set core_clock_y [lindex [pin_place core_clk] 3]
set axi [lmap bterm [$block getBTerms] {expr {[string match s_axis* [$bterm getName]] ? [lindex [pin_place [$bterm getName]] 3] : [continue]}}]
set axi_centre [expr {([tcl::mathfunc::max {*}$axi] + [tcl::mathfunc::min {*}$axi]) / 2}]
check {abs($core_clock_y - $height / 2) < 1.0 && abs($axi_centre - $core_clock_y) < 2.0} \
  [format "core_clk at %.1f um, mid-edge, AXI centred at %.1f um" $core_clock_y $axi_centre]
set scan [lmap bterm [$block getBTerms] {expr {[string match scan_* [$bterm getName]] ? [lindex [pin_place [$bterm getName]] 3] : [continue]}}]
check {[tcl::mathfunc::max {*}$scan] < [tcl::mathfunc::min {*}$axi] && [tcl::mathfunc::max {*}$scan] < $height / 4} "scan pins at the south end of the west edge"
set keepout_west [um [lindex $keepout 0]]
set lane_clock_x [lindex [pin_place lane_clk] 2]
set lane_reset_x [lindex [pin_place lane_rst_n] 2]
check {$lane_clock_x < $keepout_west && $lane_clock_x > $keepout_west - 10 && $lane_reset_x < $keepout_west && $lane_reset_x > $keepout_west - 10} \
  "lane_clk and lane_rst_n just west of the keep-out"
set previous_top $height
set lane_order 1
foreach lane {0 1 2 3} {
  set group [lmap bterm [$block getBTerms] {
    expr {[regexp "^(tx_d$lane\\\[|tx_v\\\[$lane\\\]|tx_rdy\\\[$lane\\\]|tx_lclk\\\[$lane\\\])" [$bterm getName]] ? [lindex [pin_place [$bterm getName]] 3] : [continue]}
  }]
  set low [tcl::mathfunc::min {*}$group]
  set high [tcl::mathfunc::max {*}$group]
  set clock_y [lindex [pin_place "tx_lclk\[$lane\]"] 3]
  set sorted [lsort -real $group]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
  check {[llength $group] == 11 && $low >= 40.0 && $high <= 118.0 && $high < $previous_top && abs($clock_y - $middle) < 0.01} \
    [format "lane %d: 11 pins at %.1f to %.1f um, below lane %d, tx_lclk in the middle" $lane $low $high [expr {$lane - 1}]]
  set previous_top $low
}

# macros: inside the core, apart, on the M4 track grid, pins facing their logic with room in front
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check {[llength $macros] == 12} "12 SRAMs"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set pins_east [expr {$orientation in {MY R180}}]
  set expected_east [regexp {u_line[02]/|u_line_r/|u_rate_buffer/} $name]
  set pin_shape [lindex [[lindex [[[$inst findITerm clk] getMTerm] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_shape yMin] + [$pin_shape yMax]) / 2}]
  if {$orientation in {MX R180}} {
    set pin_y [expr {[[$inst getMaster] getHeight] - $pin_y}]
  }
  set on_track [expr {([$box yMin] + $pin_y - 12) % 48 == 0}]
  set front [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set room [expr {$pins_east ? [$core xMax] - $front : $front - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pins_east && [$other_box xMin] >= $front} {
      set room [expr {min($room, [$other_box xMin] - $front)}]
    } elseif {!$pins_east && [$other_box xMax] <= $front} {
      set room [expr {min($room, $front - [$other_box xMax])}]
    }
    if {[overlaps $other_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set room -1
    }
  }
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  check {$inside && $pins_east == $expected_east && $on_track && [um $room] >= 5.0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
    [format "%-28s %-4s pins %s, %.1f um in front, pins on M4 tracks" $name $orientation [expr {$pins_east ? "east" : "west"}] [um $room]]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^u_slice(\d)/u_line_([rg])/} $name -> slice component]} {
    set edge [expr {$slice == 0 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    check {[um $edge] < 1.0} "$name against the [expr {$slice == 0 ? "north" : "south"}] edge"
  }
  if {[regexp {^u_slice(\d)/} $name -> slice]} {
    set region [$block findRegion slice$slice]
    set outline {}
    set covered 0
    foreach boundary [$region getBoundaries] {
      if {$outline eq {}} {
        set outline [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
      }
      set outline [list [expr {min([lindex $outline 0], [$boundary xMin])}] [expr {min([lindex $outline 1], [$boundary yMin])}] \
        [expr {max([lindex $outline 2], [$boundary xMax])}] [expr {max([lindex $outline 3], [$boundary yMax])}]]
      if {[overlaps $boundary [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set covered 1
      }
    }
    lassign $outline left bottom right top
    set within [expr {$outline ne {} && [$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top}]
    check {$within && !$covered} "$name inside the slice $slice fence outline, and outside its boxes"
  }
}

# scan chains, once stitched
set flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set plain [lmap inst [$block getInsts] {expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
check {[llength $plain] == 0 && [llength $flops] > 0} "[llength $flops] scan flops, no flop without scan [lrange $plain 0 4]"
set stitched [llength [lmap flop $flops {expr {[[$flop findITerm SI] getNet] ne "NULL" ? 1 : [continue]}}]]
if {$stitched == 0} {
  puts "note  scan chains not stitched yet"
} else {
  set lengths {}
  set visited 0
  set latch_hops {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set last ""
    set downstream ""
    set first_stage 0
    set reached_input 0
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
        set reached_input 1
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell]} {
        if {$length == 0} {
          set last [$inst getName]
        }
        incr length
        set downstream [$inst getName]
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $cell]} {
        lappend latch_hops [list [$inst getName] $downstream]
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
      if {$length > [llength $flops]} {
        break
      }
    }
    incr visited $length
    lappend lengths $length
    check {$reached_input && ![regexp {(^|/)(reset_)?meta(\[|\$|$)} [string map {\\ {}} $last]]} "chain $chain from scan_in to scan_out, $length flops, ends on $last"
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / $scan_chains}]
  set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / max($mean, 1.0)}]
  check {$visited == [llength $flops] && $spread <= 0.02} [format "chains hold all %d flops (%d), lengths within 2%% of each other (%s, %.2f%%)" \
    [llength $flops] $visited $lengths [expr {100.0 * $spread}]]

  # Every lockup latch hop has one setup bound and one hold exception in the hop file, and every line
  # of that file names a hop of these chains.
  if {![info exists ::env(HOP_SDC)]} {
    puts "note  [llength $latch_hops] lockup latch hops, bounds not checked without HOP_SDC"
  } elseif {![file readable $::env(HOP_SDC)]} {
    check {0} "hop bounds in $::env(HOP_SDC), which cannot be read"
  } else {
    set channel [open $::env(HOP_SDC)]
    set lines [split [read $channel] \n]
    close $channel
    set hop_pattern {-from \[get_(?:pins \{(\S+)/CLK\}|cells \{(\S+)\})\] -to \[get_pins \{(\S+)/SI\}\]}
    set bounds {}
    set unparsed {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {[regexp "^set_max_delay (\\d+(?:\\.\\d*)?) -ignore_clock_latency $hop_pattern\$" $line -> value pin cell flop] && $value > 0} {
        lappend bounds [list max_delay "$pin$cell" $flop]
      } elseif {[regexp "^set_false_path -hold $hop_pattern\$" $line -> pin cell flop]} {
        lappend bounds [list hold "$pin$cell" $flop]
      } else {
        lappend unparsed $line
      }
    }
    check {[llength $unparsed] == 0} "every command in $::env(HOP_SDC) bounds a hop [lrange $unparsed 0 1]"
    foreach hop $latch_hops {
      lassign $hop latch flop
      set setup [llength [lsearch -all -exact $bounds [list max_delay $latch $flop]]]
      set hold [llength [lsearch -all -exact $bounds [list hold $latch $flop]]]
      check {$flop ne "" && $setup == 1 && $hold == 1} "hop $latch to $flop: $setup set_max_delay, $hold hold false path"
    }
    set stray {}
    foreach bound $bounds {
      if {[list [lindex $bound 1] [lindex $bound 2]] ni $latch_hops} {
        lappend stray "[lindex $bound 0] [lindex $bound 1] to [lindex $bound 2]"
      }
    }
    check {[llength $stray] == 0} "[llength $bounds] hop bounds, each on a lockup latch hop of the chains [lrange $stray 0 1]"
  }
}

# signal layers
set high_pins [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] ni {POWER GROUND} && [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel] > 7 ? [$bterm getName] : [continue]}
}]
check {[llength $high_pins] == 0} "signal pins on M7 or below $high_pins"
set supply_pins [lsort -unique [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] : [continue]}}]]
check {$supply_pins eq "M9"} "supply pins on M9 ($supply_pins)"

# macros inside the core, on the manufacturing grid, apart from each other
set grid [$tech getManufacturingGrid]
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set apart 1
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set apart 0
    }
  }
  check {$inside && $on_grid && $apart && [$macro isFixed]} "[$macro getName] fixed inside the core, on the grid, overlapping no macro"
}

# every supply pin reaches the grid
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  check {!$broken} "$net grid connected[expr {$broken ? " ([lindex [split $message \n] 0])" : ""}]"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
