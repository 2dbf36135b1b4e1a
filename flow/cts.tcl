source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/4_1_lane_tree.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set database [ord::get_db]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the flops.
# Their clock pins come off now and get a leaf each on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [$iterm getNet]]
    $iterm disconnect
  }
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

set gate_leaves {}
foreach gate [$block getInsts] {
  if {![string match {u_slice[0-9]/u_gate*/u_icg} [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set clusters [split_sinks $sinks $gate_cluster]
  $gate swapMaster $gate_master
  dict lappend gate_leaves [$gate getName] $gate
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
    dict lappend gate_leaves [$gate getName] $copy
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

# SRAM leaves: a copy of the nearest register leaf (buffer or gate), fed from the same net and placed
# at the SRAM's clock pin, sized so that the SRAM is clocked with that leaf's registers
proc sink_arrival {pin} {
  sta::worst_slack_cmd max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (core_clk|fetch_clk) \^} [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set sram_leaves {}
foreach entry $srams {
  lassign $entry sram original
  set driver [[$original getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set candidates [dict get $gate_leaves [$driver getName]]
    set sizes $gate_sizes
  } else {
    set candidates [leaves_below $original]
    set sizes $buffer_sizes
  }
  set nearest [lindex [lsort -real -index 0 [lmap leaf $candidates {list [distance $leaf $sram] $leaf}]] 0 1]
  set output_pin [expr {[string match ICG* [[$nearest getMaster] getName]] ? "GCLK" : "Y"}]
  set leaf [odb::dbInst_create $block [$nearest getMaster] [$sram getName]_clock_leaf]
  set leaf_net [odb::dbNet_create $block [$sram getName]_clock]
  $leaf_net setSigType CLOCK
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$leaf findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$leaf findITerm $output_pin] connect $leaf_net
  [$sram findITerm clk] connect $leaf_net
  set clock_pin [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
  set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
  set sram_box [$sram getBBox]
  set leaf_x [expr {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2 ? [$sram_box xMin] - [dbu 2.5] : [$sram_box xMax] + [dbu 1.0]}]
  $leaf setLocation $leaf_x $pin_y
  $leaf setPlacementStatus PLACED
  lappend sram_leaves [list $sram $leaf $nearest $output_pin $sizes]
}

# the masters are swapped on fixed wires, so the parasitics are estimated once
estimate_parasitics -placement
foreach entry $sram_leaves {
  lassign $entry sram leaf nearest output_pin sizes
  set registers {}
  foreach iterm [[[$nearest findITerm $output_pin] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF|DLL|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set arrival [sink_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {$arrival ne ""} {
        lappend registers $arrival
      }
    }
  }
  # matched to the earliest register of its leaf, because an SRAM clocked later than its registers
  # became the latest sink of core_clk and set its insertion delay
  set target [tcl::mathfunc::min {*}$registers]
  set best {}
  foreach size $sizes {
    $leaf swapMaster [$database findMaster $size]
    set offset [expr {[sink_arrival [get_pins [$sram getName]/clk]] - $target}]
    if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
      set best [list $size $offset]
    }
  }
  $leaf swapMaster [$database findMaster [lindex $best 0]]
  puts [format "%s: leaf %s beside %s, %.1f ps from its earliest register" [$sram getName] [lindex $best 0] [$nearest getName] [expr {[lindex $best 1] * 1e12}]]
}
join_fences
global_connect

# The timing repair after this stage sees the port budgets against the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file

# Clock buffers and the gate copies join the fence that they land in; the fences are lifted while
# legalizing, because the legalizer searches the whole core for a buffer that a fence shuts out.
join_fences
legalize_in_fences
optimize_mirroring
check_placement -verbose

report_stage cts 1
write_db $flow_dir/4_2_clock_tree.odb
