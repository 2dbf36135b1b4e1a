source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/4_2_scan_leaves.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/4_2_scan_leaves.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $slvt_cells]
estimate_parasitics -placement

# The resizer cannot buffer a net in front of a dont_touch load (RSZ-3006), and the clock mux
# selects reach the dont_touch lane branch, so nets into dont_touch cells are left as they are.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      $net setDoNotTouch 1
    }
  }
}

# Slice gate enables. A slice gate and its copies from the clock tree stage share one enable, 243
# pins over the slice. Left to repair_design, it became chains of up to eight buffers on the
# tightest core_clk setup paths, which the setup repair after global routing unbuffered until 39
# pins shared one buffer. Buffers already on the enable are taken off, and it gets a tree of its
# own over the placed gates, 12 pins to a buffer, before repair_design sees it. Its buffers are
# dont_touch, and so are the nets into them (RSZ-3006), so that no later repair takes them off again.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap iterm $pins {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $pins {lindex [centre [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index 1 [lmap iterm $pins {list $iterm [lindex [centre [$iterm getInst]] $axis]}]] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size] [split_pins [lrange $sorted $half end] $size]]
}

proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set enables {}
foreach gate [$block getInsts] {
  if {![string match {u_slice[0-9]/u_gate*/u_icg*} [$gate getName]]} {
    continue
  }
  set net [[$gate findITerm ENA] getNet]
  while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  dict set enables [$net getName] $net
}
set enable_buffers {}
dict for {name net} $enables {
  lappend enable_buffers {*}[lmap inst [buffers_below $net] {$inst getName}]
}
# remove_buffers takes off every buffer of the design when none of its arguments is found
if {[llength $enable_buffers]} {
  if {[llength [get_cells $enable_buffers]] != [llength $enable_buffers]} {
    error "enable buffers not found: $enable_buffers"
  }
  remove_buffers {*}$enable_buffers
}

# Pins are cut into clusters of at most tree_fanout, each under a buffer at its centre, level by
# level, until the net itself drives no more than tree_fanout of them.
set tree_fanout 12
set tree_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
proc build_tree {name net pins} {
  global tree_fanout tree_master
  set block [ord::get_db_block]
  set buffers {}
  set count 0
  while {[llength $pins] > $tree_fanout} {
    set inputs {}
    foreach cluster [split_pins $pins $tree_fanout] {
      incr count
      set buffer [odb::dbInst_create $block $tree_master ${name}_buffer_$count]
      set buffer_net [odb::dbNet_create $block ${name}_$count]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $buffer_net
      }
      set xs [lmap iterm $cluster {lindex [centre [$iterm getInst]] 0}]
      set ys [lmap iterm $cluster {lindex [centre [$iterm getInst]] 1}]
      $buffer setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
    foreach pin {A Y} {
      [[$buffer findITerm $pin] getNet] setDoNotTouch 1
    }
  }
  return $buffers
}

dict for {name net} $enables {
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "ENA" ? $iterm : [continue]}}]
  build_tree $name $net $pins
  puts "$name: [llength [buffers_below $net]] enable buffers"
}
puts "enable buffers taken off: [llength $enable_buffers]"
estimate_parasitics -placement

repair_design

# Test enables of the clock gates
# scan_mode reaches the SE pins of about 490 gate copies over both slices. repair_design buffered
# them as nets of 30 to 66 pins under one BUFx24, which met the slew limit on the placement
# estimate only: 337 ps at FF on the routed wires of r04, against 320 ps. Buffers that feed SE pins
# alone are taken off, and the pins get a placed tree like the enables. scan_mode is constant in
# both modes, so the tree carries no timing.
proc test_enable_only {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]]} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {$iterm eq [$inst findITerm Y]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      continue
    }
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A" && ![$load isDoNotTouch] && [test_enable_only $load]} {
      continue
    }
    return 0
  }
  return 1
}

set test_buffers {}
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  if {![llength [[$input getNet] getBTerms]] && [test_enable_only $inst]} {
    lappend test_buffers [$inst getName]
  }
}
if {[llength $test_buffers]} {
  if {[llength [get_cells $test_buffers]] != [llength $test_buffers]} {
    error "test enable buffers not found: $test_buffers"
  }
  remove_buffers {*}$test_buffers
}
set test_nets [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [$gate isDoNotTouch]} {
    continue
  }
  set iterm [$gate findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    dict lappend test_nets [$net getName] $iterm
  }
}
set test_tree {}
set test_index 0
dict for {name pins} $test_nets {
  if {[llength $pins] > $tree_fanout} {
    incr test_index
    lappend test_tree {*}[build_tree test_enable_$test_index [$block findNet $name] $pins]
  }
  puts "test enable net $name: [llength $pins] SE pins"
}
puts "test enable buffers taken off: [llength $test_buffers], tree buffers: [llength $test_tree]"
estimate_parasitics -placement

# Setup and hold at SS and FF together, with the port budgets against the built trees. The lane
# stages and their pins are dont_touch, and their window is judged by the lane window script one corner at a time.
repair_timing -setup -repair_tns 100
# scan_mode changes only while the clocks are stopped and is constant in both sign-off modes, so it
# has no hold relation. Timed from the ideal scan_clk edge, every path from it would miss hold by
# about the tree's insertion delay, and its hold buffers landed on the core reset trunk that the
# reset synchronizer shares with scan_mode (-87 ps of core_clk setup in a first r04 attempt).
set_false_path -hold -from [get_ports scan_mode]
# The margin covers the placement estimate's optimism against the extracted wires: on r05's routed
# netlist at FF, 95% of the endpoints within 30 ps of a hold miss read at most 8.4 ps better on this
# estimate (make hold-estimate). The repair after global routing takes the rest.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8
join_fences
legalize_in_fences

leave_full_fences
optimize_mirroring
check_placement -verbose

report_stage cts_repair 1

# clock gating setup, and enable and test enable slew at both corners
proc worst_slew {pins corner} {
  set worst {0 {}}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [sta::find_scenes_matching $corner] max 0 1]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew [get_full_name $pin]]
        }
      }
    }
  }
  return $worst
}
set enable_pins [get_pins -hierarchical */ENA]
set test_pins [get_pins [lmap gate [$block getInsts] {expr {[string match ICG* [[$gate getMaster] getName]] ? "[$gate getName]/SE" : [continue]}}]]
report_checks -path_delay max -corner slow -to $enable_pins -format end -group_path_count 5
foreach corner {slow fast} {
  puts [format "worst enable slew at %s: %s ps at %s" $corner {*}[worst_slew $enable_pins $corner]]
  puts [format "worst test enable slew at %s: %s ps at %s" $corner {*}[worst_slew $test_pins $corner]]
}

report_worst_slack -min -digits 1
write_db $flow_dir/4_cts.odb
