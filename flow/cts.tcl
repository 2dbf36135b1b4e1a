source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/4_1_lane_tree.odb
read_sdc $sdc_file
read_sdc $flow_dir/3_2_scan_stitch.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set database [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder would put the SRAM leaves on a tree of their own, clocked apart from the flops.
# They come off the clock now and are hung from the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set leaf [$block findInst [$inst getName]_clock_leaf]
  if {$leaf eq "NULL"} {
    error "no clock leaf beside [$inst getName]"
  }
  [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]] disconnect
  lappend srams $inst
}

# Slice clock gates at leaf level: each gate is copied once for every cluster of about 12 of its
# registers, so that a gate drives its registers as a leaf buffer would. The copies share the
# enable and test enable. An ICGx4 with 16 registers gave 92 ps of clock slew at SS on the trial tree.
set gate_cluster 12
set gate_master [$database findMaster ICGx5_ASAP7_75t_SL]

proc split_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [centre [$iterm getInst]] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] [split_sinks [lrange $sorted $half end] $size]]
}

foreach gate [$block getInsts] {
  if {![string match {u_slice[0-9]/u_gate*/u_icg} [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set clusters [split_sinks $sinks $gate_cluster]
  $gate swapMaster $gate_master
  set count 0
  foreach cluster [lrange $clusters 1 end] {
    incr count
    set copy [odb::dbInst_create $block $gate_master [$gate getName]_$count]
    set copy_net [odb::dbNet_create $block [$gated_net getName]_$count]
    $copy_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    set xs [lmap iterm $cluster {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $cluster {lindex [centre [$iterm getInst]] 1}]
    $copy setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $copy setPlacementStatus PLACED
  }
  set xs [lmap iterm [lindex $clusters 0] {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm [lindex $clusters 0] {lindex [centre [$iterm getInst]] 1}]
  $gate setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  puts "[$gate getName]: [llength $sinks] registers on [llength $clusters] gates"
}
join_fences
global_connect

# scan_clk port buffer
# scan_clk reaches the four clock muxes through one buffer at its pin, because a port that meets
# logic directly breaks the port buffer rule, and the bare port drove 38 fF with 307 ps of slew.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_root [odb::dbInst_create $block [$database findMaster BUFx8_ASAP7_75t_SL] scan_clock_root]
set scan_root_net [odb::dbNet_create $block scan_clock_root_out]
$scan_root_net setSigType CLOCK
set scan_net_held [$scan_net isDoNotTouch]
$scan_net setDoNotTouch 0
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $scan_root_net
  $inst setDoNotTouch $held
}
[$scan_root findITerm A] connect $scan_net
[$scan_root findITerm Y] connect $scan_root_net
$scan_net setDoNotTouch $scan_net_held
set pin_box [$scan_port getBBox]
set core [$block getCoreArea]
$scan_root setLocation [expr {[$core xMin] + [dbu 1.0]}] [expr {max([$core yMin], [$pin_box yMin] - [dbu 0.5])}]
$scan_root setPlacementStatus PLACED

# Trees for core_clk, fetch_clk, ring_clk and the lane_clk branch. The lane trunk, tap and leaves
# are left out, so the builder keeps them as they are. Each mux stays at its pin and drives a root
# buffer beside it, because the builder puts its root at the centre of the sinks and an AO22 cannot
# drive that wire.
set tree_nets {}
foreach domain {core fetch ring} {
  set mux [$block findInst u_${domain}_clock_mux/u_mux]
  $mux swapMaster [$database findMaster AO22x2_ASAP7_75t_SL]
  $mux setPlacementStatus FIRM
  set clock_net [[$mux findITerm Y] getNet]
  set root [odb::dbInst_create $block [$database findMaster BUFx12_ASAP7_75t_SL] ${domain}_clock_root]
  set root_net [odb::dbNet_create $block ${domain}_clock_tree]
  $root_net setSigType CLOCK
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
  lassign [$mux getLocation] mux_x mux_y
  $root setLocation [expr {$mux_x + [[$mux getMaster] getWidth]}] $mux_y
  $root setPlacementStatus PLACED
  lappend tree_nets $root_net
}
lappend tree_nets [[[$block findInst lane_branch] findITerm Y] getNet]
global_connect
# Clusters of up to 30 registers, so fewer leaves and tree levels: the trial tree had leaves of 9 and
# eight buffer levels, about 250 ps from the root buffer to the registers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -clk_nets [lmap net $tree_nets {$net getName}]

set_propagated_clock [all_clocks]

# The builder puts the core_clk registers on a tree of their own below one extra buffer beside the
# root, while the slice gates hang from the root's other tree. That buffer made every ungated
# register 24 ps later than the gated ones at SS in r05 (core_clk skew 58 ps over the registers,
# 327 ps of insertion), so it is taken out and its tree hangs from the root net.
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts "[$inst getName]: taken out, [$output_net getName] joins [$input_net getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc leaves_below {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set below [leaves_below $output]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Leaf clusters by load and extent. The builder measures a cluster's diameter on sink coordinates
# scaled by the span of each axis, so where a tree's sinks stand in a narrow column (fetch_clk in
# the input FIFO) one leaf took 30 registers over 126 um and gave 96 ps of clock slew at TT. A leaf
# over either limit is cut in two across its longer side, at the cut that leaves the shorter halves,
# and the parasitics are estimated again until every leaf is within both.
set leaf_max_load 30e-15
set leaf_max_extent [dbu 100]

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc extent {sinks} {
  set xs [lmap iterm $sinks {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [$iterm getInst]] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc cut_sinks {sinks} {
  set axis [expr {[lindex [extent $sinks] 0] >= [lindex [extent $sinks] 1] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [centre [$iterm getInst]] $axis]}]]
  set first [lindex $sorted 0 1]
  set last [lindex $sorted end 1]
  set best 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set longer [expr {max([lindex $sorted $i-1 1] - $first, $last - [lindex $sorted $i 1])}]
    if {$i == 1 || $longer < $shortest} {
      set shortest $longer
      set best $i
    }
  }
  set sinks [lmap entry $sorted {lindex $entry 0}]
  return [list [lrange $sinks 0 $best-1] [lrange $sinks $best end]]
}

proc place_at_sinks {inst sinks} {
  set xs [lmap iterm $sinks {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [$iterm getInst]] 1}]
  $inst setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

set tree_roots [concat [lmap domain {core fetch ring} {$block findNet ${domain}_clock_tree}] [$block findNet lane_branch_out]]
set leaves_cut 0
while {1} {
  estimate_parasitics -placement
  set cut 0
  foreach root $tree_roots {
    foreach leaf [leaves_below $root] {
      set leaf_net [[$leaf findITerm Y] getNet]
      set sinks [leaf_sinks $leaf_net]
      set load [[sta::find_net [$leaf_net getName]] capacitance [sta::cmd_scene] max]
      if {[llength $sinks] < 2 || ($load <= $leaf_max_load && [tcl::mathop::+ {*}[extent $sinks]] <= $leaf_max_extent)} {
        continue
      }
      lassign [cut_sinks $sinks] kept moved
      set count 1
      while {[$block findInst [$leaf getName]_$count] ne "NULL" || [$block findNet [$leaf_net getName]_$count] ne "NULL"} {
        incr count
      }
      set copy [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_$count]
      set copy_net [odb::dbNet_create $block [$leaf_net getName]_$count]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_at_sinks $leaf $kept
      place_at_sinks $copy $moved
      puts [format "%s: %.1f fF over %.1f um, cut into %d and %d sinks" [$leaf getName] [expr {$load * 1e15}] \
        [expr {[tcl::mathop::+ {*}[extent $sinks]] / 1000.0}] [llength $kept] [llength $moved]]
      incr cut
    }
  }
  incr leaves_cut $cut
  if {!$cut} {
    break
  }
}
puts "leaf clusters cut: $leaves_cut"

# SRAM leaves
# Each SRAM is clocked through the leaf cell that holds its site beside the clock pin since the grid
# stage, hung from a parent net of the register leaves that launch into its inputs. The SRAM holds
# its inputs for 50 ps after its clock, so the leaf must bring the clock pin no later than the
# earliest launching register at FF, where hold is repaired. The parents tried are the one feeding
# most launching registers, those of the three earliest, and up to four nets above the earliest's
# (two left the first reorder SRAM of r07 14 ps late on the routed wires).
# Each parent is tried with the smallest leaf that meets the slew limit and with the largest, because
# on a net high in the tree the largest leaf's input can slow the net more than it gains. The parent
# that misses the earliest register least wins, then the one with most launching registers, and the
# leaf takes the smallest size that misses least. The tree levels are 10 to 35 ps apart at the SRAMs.
# A swapped leaf's nets lose their estimated wires until the next estimate, so every trial estimates
# them again. In r07 the sizes were tried without it, which put the SRAMs a median 17 ps earlier than
# the routed wires. Estimated in full, the first reorder SRAM's r07 leaf lands about 6 ps earlier than
# on the routed wires, so the choice aims 5 ps early, and the ECO stage sets each leaf's size and
# threshold voltage on the extracted wires.
set sram_estimate_margin 5

# How far a trial misses: late counts four times, since only a larger leaf can take that back, while
# the ECO stage can delay a leaf by about 7 ps at FF with its threshold voltage, so up to 10 ps early
# is no miss.
proc sram_miss {offset} {
  return [expr {$offset > 0 ? 4 * $offset : max(0, -$offset - 10)}]
}
set sram_leaf_fewest {BUF BUFx4_ASAP7_75t_SL ICG ICGx4_ASAP7_75t_SL}
proc pin_slew {pin corner} {
  set worst 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes_matching $corner] max 0 1])}]
    }
  }
  return $worst
}

set sram_clock_slew 55
foreach sram $srams {
  set leaf [$block findInst [$sram getName]_clock_leaf]
  set registers [launching_registers $sram]
  if {![llength $registers]} {
    error "no register launches into [$sram getName]"
  }
  set parents {}
  set arrivals {}
  foreach pin $registers {
    set register_leaf [[[sta::sta_to_db_net [$pin net]] getFirstOutput] getInst]
    set input [expr {[string match ICG* [[$register_leaf getMaster] getName]] ? "CLK" : "A"}]
    set parent [[[$register_leaf findITerm $input] getNet] getName]
    dict incr parents $parent
    lappend arrivals [list [clock_arrival_at $pin fast] $parent]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set target [lindex $arrivals 0 0]
  set candidates [list [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]]
  foreach arrival [lrange $arrivals 0 2] {
    if {[lindex $arrival 1] ni $candidates} {
      lappend candidates [lindex $arrival 1]
    }
  }
  set above [$block findNet [lindex $arrivals 0 1]]
  for {set level 0} {$level < 4} {incr level} {
    set input [[[$above getFirstOutput] getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set above [$input getNet]
    lappend candidates [$above getName]
  }

  set family [expr {[string match ICG* [[$leaf getMaster] getName]] ? "ICG" : "BUF"}]
  set input_pin [expr {$family eq "ICG" ? "CLK" : "A"}]

  # A leaf west of its SRAM keeps its east edge against the end cap as its width changes.
  set sram_pin [get_pins [$sram getName]/clk]
  set west [expr {[[$leaf getBBox] xMax] <= [[$sram getBBox] xMin]}]
  set east_edge [[$leaf getBBox] xMax]
  set best {}
  foreach parent $candidates {
    set on_parent [expr {[dict exists $parents $parent] ? [dict get $parents $parent] : 0}]
    [$leaf findITerm $input_pin] disconnect
    [$leaf findITerm $input_pin] connect [$block findNet $parent]
    set reach {}
    foreach size [list [dict get $sram_leaf_fewest $family] [lindex [dict get $sram_leaf_sizes $family] end]] {
      $leaf swapMaster [$database findMaster $size]
      estimate_parasitics -placement
      lappend reach [expr {[clock_arrival_at $sram_pin fast] - $target + $sram_estimate_margin}]
    }
    set offset [tcl::mathfunc::min {*}$reach]
    set score [expr {[tcl::mathfunc::min {*}[lmap value $reach {sram_miss $value}]] - 0.001 * $on_parent}]
    puts [format "  %s on %s: %s ps from the earliest launching register at FF" [$sram getName] $parent \
      [join [lmap value $reach {format %+.1f [expr {$value - $sram_estimate_margin}]}] " and "]]
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $parent $offset $score $on_parent]
    }
  }
  lassign $best parent offset score on_parent
  [$leaf findITerm $input_pin] disconnect
  [$leaf findITerm $input_pin] connect [$block findNet $parent]
  estimate_parasitics -placement

  # The smallest size that meets the earliest register with the clock pin at 55 ps or less at SS,
  # so that the SRAM is not clocked earlier than it must be. On a net high in the tree the smallest
  # gate that met the register alone gave its SRAM 102 ps at SS.
  set closest {}
  foreach size [dict get $sram_leaf_sizes $family] {
    $leaf swapMaster [$database findMaster $size]
    estimate_parasitics -placement
    set offset [expr {[clock_arrival_at $sram_pin fast] - $target + $sram_estimate_margin}]
    set slew [pin_slew $sram_pin slow]
    if {$slew > $sram_clock_slew} {
      continue
    }
    if {$closest eq "" || [sram_miss $offset] < [sram_miss [lindex $closest 1]]} {
      set closest [list $size $offset $slew]
    }
  }
  lassign $closest size offset slew
  $leaf swapMaster [$database findMaster $size]
  estimate_parasitics -placement
  if {$west} {
    lassign [$leaf getLocation] x y
    $leaf setPlacementStatus PLACED
    $leaf setLocation [expr {$east_edge - [[$leaf getMaster] getWidth]}] $y
    $leaf setPlacementStatus FIRM
  }
  puts [format "%s: leaf %s on %s with %d of its %d launching registers, %+.1f ps from the earliest of them at FF, clock pin slew %.1f ps at SS" \
    [$sram getName] $size $parent $on_parent [llength $registers] [expr {$offset - $sram_estimate_margin}] $slew]
}
estimate_parasitics -placement
join_fences
global_connect

# scan_clk into the smaller trees
# In shift every tree runs on scan_clk, and SDFHx1 times its D pin whatever scan_en selects, so each
# functional crossing into core_clk is timed from the fetch_clk, ring_clk or lane_clk tree to the
# core_clk tree. Those trees are 80 ps shorter at FF, and r05 held these paths with about 800 hold
# buffers. scan_clk reaches their clock muxes through delay cells instead, added one at a time
# until each tree's mean scan_clk arrival at FF is no earlier than the core_clk tree's.
proc tree_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[regexp {^u_(\w+)_clock_mux/} [$cell getName] -> domain]} {
      return $domain
    }
    set input [$cell findITerm [expr {[[$cell getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc scan_clock_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    sta::worst_slack_cmd max
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ scan_clk \\^ \\(clock prop\\)" [$path tag]]} {
        lappend found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {![llength $found]} {
      error "no scan_clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + [tcl::mathfunc::max {*}$found]}]
  }
  return [expr {$total / [llength $pins]}]
}

# every tenth register of each tree
set tree_registers {}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || [incr count] % 10} {
    continue
  }
  set domain [tree_domain $inst]
  if {$domain eq ""} {
    error "[$inst getName]: no clock mux behind its clock pin"
  }
  dict lappend tree_registers $domain [get_pins [$inst getName]/CLK]
}
set delay_master [$database findMaster HB4xp67_ASAP7_75t_R]
estimate_parasitics -placement
set core_arrival [scan_clock_arrival [dict get $tree_registers core] fast]
foreach domain {fetch ring lane} {
  set mux [$block findInst u_${domain}_clock_mux/u_mux]
  set mux_input NULL
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $scan_root_net} {
      set mux_input $iterm
    }
  }
  if {$mux_input eq "NULL"} {
    error "u_${domain}_clock_mux/u_mux is not on [$scan_root_net getName]"
  }
  set held [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  set arrival [scan_clock_arrival [dict get $tree_registers $domain] fast]
  set before $arrival
  set cells 0
  while {$arrival < $core_arrival && $cells < 12} {
    set delay [odb::dbInst_create $block $delay_master scan_clock_delay_${domain}_$cells]
    set delay_net [odb::dbNet_create $block scan_clock_delay_${domain}_${cells}_out]
    $delay_net setSigType CLOCK
    set feed [$mux_input getNet]
    $mux_input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $mux_input connect $delay_net
    lassign [$mux getLocation] mux_x mux_y
    $delay setLocation [expr {$mux_x - [dbu 1.0] * ($cells + 1)}] $mux_y
    $delay setPlacementStatus PLACED
    incr cells
    estimate_parasitics -placement
    set arrival [scan_clock_arrival [dict get $tree_registers $domain] fast]

    # The cell that passes the core_clk tree takes the size that lands closest to it, even if that
    # is short of it. Whole HB4 cells overshot by 11 to 25 ps at FF in r07, and the shift hold stage
    # then added 260 cells.
    if {$arrival >= $core_arrival} {
      set closest [list [$delay_master getName] $arrival]
      foreach size [lrange $hold_cells 0 end-1] {
        $delay swapMaster [$database findMaster $size]
        estimate_parasitics -placement
        set trial [scan_clock_arrival [dict get $tree_registers $domain] fast]
        if {abs($trial - $core_arrival) < abs([lindex $closest 1] - $core_arrival)} {
          set closest [list $size $trial]
        }
      }
      $delay swapMaster [$database findMaster [lindex $closest 0]]
      set arrival [lindex $closest 1]
      estimate_parasitics -placement
      break
    }
  }
  $mux setDoNotTouch $held
  puts [format "%s tree: scan_clk at %.1f ps at FF against core_clk tree's %.1f, %d delay cells, last %s, was %.1f" $domain $arrival $core_arrival $cells \
    [expr {$cells ? [[$delay getMaster] getName] : "none"}] $before]
}
global_connect

# The timing repair after this stage sees the port budgets against the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/3_2_scan_stitch.sdc

# Clock buffers and the gate copies join the fence that they land in; the fences are lifted while
# legalizing, because the legalizer searches the whole core for a buffer that a fence shuts out.
join_fences
legalize_in_fences
optimize_mirroring
check_placement -verbose

report_stage cts 1
write_db $flow_dir/4_2_clock_tree.odb
