source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl
source flow/scan_procs.tcl
if {[info exists ::env(ECO_THREADS)]} {
  set_thread_count $::env(ECO_THREADS)
}

set stage_start [clock seconds]
set start_dir $::env(ECO_START_DIR)
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $start_dir/4_2_scan_leaves.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set database [ord::get_db]
source $flow_dir/patch.tcl

# start state of every cell, for the report and the lock
set start_master [dict create]
set start_location [dict create]
set start_held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_location [$inst getName] [$inst getLocation]
  if {[$inst isDoNotTouch]} {
    lappend start_held $inst
  }
}

remove_fillers
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal [join $signal_layers -] -clock M4-$top_layer
global_route -start_incremental

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc centre_of_pins {nets skip} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst in $skip || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# new gates and flops
# The patch names each cell with the nets on its pins; a net that the layout already has keeps its
# wires until it is routed again below.
set new_cells {}
set touched_nets {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$database findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [net_named $net_name]
    connect_pin $inst $pin $net
    lappend touched_nets $net
  }
  lappend new_cells $inst
}

# New registers are the scan flop of their size and threshold voltage, as the scan swap made every
# register of the frozen design.
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master data output domain
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "$name: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  connect_pin $inst D [net_named $data]
  connect_pin $inst QN [net_named $output]
  lappend touched_nets [net_named $data] [net_named $output]
  lappend new_flops [list $inst $domain]
  lappend new_cells $inst
}

# changed registers: the term gate goes between the layout's next state and the D pin
foreach term $eco_terms {
  lassign $term register_name gate_name
  set register [$block findInst $register_name]
  set gate [$block findInst $gate_name]
  set next_state [[$register findITerm D] getNet]
  set term_net [odb::dbNet_create $block ${gate_name}_y]
  with_touch $register {
    [$register findITerm D] disconnect
  }
  connect_pin $gate B $next_state
  connect_pin $gate Y $term_net
  connect_pin $register D $term_net
  lappend touched_nets $next_state $term_net
}

# placement near the logic
# Each new cell starts at the centre of the placed pins on its nets, gates whose nets hold only new
# cells after those, and the legalizer then moves only new cells into free sites.
set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]}}]
    set location [centre_of_pins $nets [list $inst]]
    if {![llength $location]} {
      lappend waiting $inst
      continue
    }
    lassign $location x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells have no placed neighbour: [lmap inst $unplaced {$inst getName}]"
}

# clock leaves
# A new flop takes the clock net of its own domain whose leaf driver is nearest, among the nets that
# clock registers of that domain.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_cells} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $clock_net]} {
    continue
  }
  set driver [driver_of $clock_net]
  if {$driver eq "NULL"} {
    continue
  }
  dict set leaves $clock_net [list [clock_domain $inst] [centre $driver]]
}
foreach entry $new_flops {
  lassign $entry inst domain
  set best ""
  set best_distance 1e12
  foreach clock_net [dict keys $leaves] {
    lassign [dict get $leaves $clock_net] leaf_domain leaf_centre
    if {$leaf_domain ne $domain} {
      continue
    }
    set distance [expr {abs([lindex $leaf_centre 0] - [lindex [centre $inst] 0]) + abs([lindex $leaf_centre 1] - [lindex [centre $inst] 1])}]
    if {$distance < $best_distance} {
      set best $clock_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "[$inst getName]: no clock leaf of domain $domain"
  }
  connect_pin $inst CLK $best
  lappend touched_nets $best
  puts [format "eco            [$inst getName] on [$best getName], leaf driver %.1f um away" [expr {$best_distance / 1000.0}]]
}

# scan stitch
# A new flop joins the chain of its clock leaf after the flop of that leaf nearest to it whose
# successor in the chain is on the same leaf, so the chain gains no hop between trees. Flops that
# share a leaf go in one after the other, a synchronizer's first stage ahead of its second.
proc chain_successor {flop} {
  set output [[$flop findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set by_leaf [dict create]
foreach entry $new_flops {
  set inst [lindex $entry 0]
  dict lappend by_leaf [[$inst findITerm CLK] getNet] $inst
}
dict for {clock_net flops} $by_leaf {
  set flops [lsort -command {apply {{a b} {
    expr {[synchronizer_first_stage [$b getName]] - [synchronizer_first_stage [$a getName]]}
  }}} $flops]
  set ordered {}
  foreach flop $flops {
    if {[synchronizer_first_stage [$flop getName]]} {
      lappend ordered $flop
      regsub {meta(\$.*)?$} [$flop getName] q second_name
      foreach other $flops {
        if {[string match "${second_name}*" [$other getName]] && $other ni $ordered} {
          lappend ordered $other
        }
      }
    } elseif {$flop ni $ordered} {
      lappend ordered $flop
    }
  }
  lassign [centre [lindex $ordered 0]] x y
  set anchor ""
  set anchor_distance 1e12
  foreach iterm [$clock_net getITerms] {
    set flop [$iterm getInst]
    if {$flop in $new_cells || ![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set successor [chain_successor $flop]
    if {$successor eq "NULL" || [[$successor findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $anchor_distance} {
      set anchor $flop
      set anchor_distance $distance
    }
  }
  if {$anchor eq ""} {
    error "[$clock_net getName]: no chain link within the leaf"
  }
  set successor [chain_successor $anchor]
  set shift_enable [[$anchor findITerm SE] getNet]
  set previous [[$anchor findITerm QN] getNet]
  foreach flop $ordered {
    connect_pin $flop SE $shift_enable
    connect_pin $flop SI $previous
    set previous [[$flop findITerm QN] getNet]
  }
  with_touch $successor {
    [$successor findITerm SI] disconnect
  }
  connect_pin $successor SI $previous
  lappend touched_nets $shift_enable $previous [[$anchor findITerm QN] getNet]
  puts "eco            chain on [$clock_net getName]: [$anchor getName] -> [join [lmap flop $ordered {$flop getName}] { -> }] -> [$successor getName]"
}

# scan-hop bounds, written again from the chains as they now stand
set hops {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [string match SDFH* [[$next getMaster] getName]]} {
      break
    }
    set net [[$next findITerm Y] getNet]
  }
  if {$next eq "" || ![string match SDFH* [[$next getMaster] getName]]} {
    error "[$inst getName]: its output reaches no scan flop"
  }
  lappend hops [list [$inst getName] [$next getName]]
}
write_hop_sdc $flow_dir/4_2_scan_leaves.sdc $hops

# Only new cells may move while they are legalized.
proc legalize_new {cells} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new $new_cells
if {[info exists ::env(ECO_STOP)]} {
  write_db $flow_dir/eco1_placed.odb
  exit
}

# incremental route of every net that a new cell or a rewired pin touches
proc route_changes {nets} {
  global report_dir
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco1.drc.rpt -verbose 1
  return [drt::detailed_route_num_drvs]
}
set touched_nets [lsort -unique $touched_nets]
set violations [route_changes $touched_nets]
puts "eco            routed [llength $touched_nets] nets again, violations $violations"

# Extraction runs in a session of its own on the written database, because extract_parasitics
# drops the router's patches from the database it works on. This session only reads the result.
proc extract {name} {
  global flow_dir
  write_db $flow_dir/$name.odb
  exec env EXTRACT_DB=$flow_dir/$name.odb EXTRACT_SPEF=$flow_dir/$name.spef \
    openroad -no_init -exit eco/extract.tcl >& $flow_dir/logs/extract_$name.log
  read_spef -corner slow $flow_dir/$name.spef
  read_spef -corner fast $flow_dir/$name.spef
}
extract 5_2_eco_route

# hold and slew on the extracted wires
# Every cell of the start stays as it is: only the new cells may be sized, and buffers go on the
# new and rewired nets. scan_mode and the lane outputs are left out as in the frozen ECO stage.
set_dont_use [concat $dont_use_cells $slvt_cells]
set_false_path -hold -from [get_ports scan_mode]
set_false_path -hold -to [get_ports {tx_d* tx_v* tx_lclk*}]
foreach inst [$block getInsts] {
  if {$inst ni $new_cells} {
    $inst setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set repairs {}
foreach inst [$block getInsts] {
  if {![dict exists $start_master [$inst getName]] && $inst ni $new_cells} {
    lappend repairs $inst
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_master [$inst getName]] && $inst ni $start_held} {
    $inst setDoNotTouch 0
  }
}
puts "eco            repair added [llength $repairs] cells"

if {[llength $repairs]} {
  global_route -start_incremental
  legalize_new [concat $new_cells $repairs]
  set repair_nets {}
  foreach inst $repairs {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend repair_nets [$iterm getNet]
      }
    }
  }
  set violations [route_changes $repair_nets]
  lappend touched_nets {*}$repair_nets
  extract 5_3_eco
} else {
  file copy -force $flow_dir/5_2_eco_route.odb $flow_dir/5_3_eco.odb
  file copy -force $flow_dir/5_2_eco_route.spef $flow_dir/5_3_eco.spef
}

# what the ECO changed
set added 0
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    incr added
  } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[dict get $start_location $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed [expr {[dict size $start_master] + $added - [llength [$block getInsts]]}]
if {$removed != 0} {
  error "$removed cells of the start are missing"
}
set channel [open $report_dir/eco1.changes.rpt w]
puts $channel "cells added $added (patch [llength $new_cells], repair [llength $repairs])"
puts $channel "cells removed $removed"
puts $channel "cells resized [llength $resized] [lsort $resized]"
puts $channel "cells moved [llength $moved] [lsort $moved]"
puts $channel "nets routed again [llength [lsort -unique $touched_nets]]"
foreach net [lsort -unique [lmap net $touched_nets {$net getName}]] {
  puts $channel "  $net"
}
close $channel

set summary [format "%-14s cells added %d, removed %d, resized %d, moved %d, nets routed again %d, violations %d" eco1 \
  $added $removed [llength $resized] [llength $moved] [llength [lsort -unique $touched_nets]] $violations]
puts $summary
set channel [open $report_dir/summary.txt a]
puts $channel $summary
close $channel
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 > $report_dir/eco1.hold.rpt
report_stage eco1
