source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl
source flow/scan_procs.tcl

read_db $flow_dir/4_2_clock_tree.odb

set block [ord::get_db_block]
set database [ord::get_db]
set latch_master [$database findMaster $lockup_latch]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains from scan_in to scan_out, each a list of its flops and lockup latches
proc chain_walk {} {
  global block scan_chains
  set chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
      if {$net eq "NULL"} {
        error "chain $chain does not reach scan_in"
      }
      if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        error "chain $chain: net [$net getName] has no driver"
      }
      set cell [[$driver getMaster] getName]
      if {[string match SDFH* $cell]} {
        set input SI
        set members [linsert $members 0 $driver]
      } elseif {[string match DLL* $cell]} {
        set input D
        set members [linsert $members 0 $driver]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set input A
      } else {
        error "chain $chain: net [$net getName] driven by $cell [$driver getName]"
      }
      set net [[$driver findITerm $input] getNet]
    }
    lappend chains $members
  }
  return $chains
}

# Chain figures: length, domains, latches, hops within one clock leaf, and two wire estimates, the
# HPWL of every SI net and the distance from each SI pin to the pin that drives its net.
proc chain_figures {label} {
  global block
  set same_leaf 0
  set hops 0
  set latches 0
  set lengths {}
  set index 0
  foreach members [chain_walk] {
    set flops [lmap inst $members {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set domains {}
    foreach flop $flops {
      set domain [clock_domain $flop]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
    }
    foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
      incr hops
      if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
        incr same_leaf
      }
    }
    incr latches [expr {[llength $members] - [llength $flops]}]
    lappend lengths [llength $flops]
    puts [format "%s chain %d: %d flops, %d lockup latches, domains %s" $label $index [llength $flops] \
      [expr {[llength $members] - [llength $flops]}] [join $domains " "]]
    incr index
  }
  set net_length 0
  set pin_length 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set net_length [expr {$net_length + [$box dx] + [$box dy]}]
    set source [expr {[$net getFirstOutput] ne "NULL" ? [pin_centre [$net getFirstOutput]] : [port_centre [[lindex [$net getBTerms] 0] getName]]}]
    set pin_length [expr {$pin_length + [distance $source [pin_centre $iterm]]}]
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
  puts [format "%s: lengths %s, spread %.2f%%, lockup latches %d, hops in one leaf %d of %d, between leaves %d" \
    $label [join $lengths " "] [expr {100.0 * $spread}] $latches $same_leaf $hops [expr {$hops - $same_leaf}]]
  puts [format "%s: SI net HPWL %.0f um, SI pin to driver %.0f um" $label [expr {$net_length / 1000.0}] [expr {$pin_length / 1000.0}]]
}

chain_figures before

# old chain off
# Every SI pin and scan_out port is cut first. The lockup latches, hop and port buffers go next, and
# then every buffer or inverter that is left driving nothing, because a repair stage may have
# buffered an SI net. Functional QN loads stay where they are. The lane flops and their QN nets are
# dont_touch, so a cell on such a net is cut loose pin by pin.
proc remove_cell {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      with_touch $net {
        $iterm disconnect
      }
    }
  }
  odb::dbInst_destroy $inst
}

set loose {}
set cut_pins 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend loose [$net getName]
    with_touch $inst {
      with_touch $net {
        $iterm disconnect
      }
    }
    incr cut_pins
  }
}
set cut_ports 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne "NULL"} {
    lappend loose [[$port getNet] getName]
    $port disconnect
    incr cut_ports
  }
}

set removed_latches 0
set removed_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DLL* [[$inst getMaster] getName]] && [string match scan_lockup_* $name]} {
    incr removed_latches
  } elseif {[regexp {^scan_(hop_\d+|in_buffer_\d+|out_buffer_\d+)$} $name]} {
    incr removed_buffers
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend loose [[$iterm getNet] getName]
    }
  }
  remove_cell $inst
}

set dangling {}
set removed_nets 0
while {[llength $loose]} {
  set net [$block findNet [lindex $loose end]]
  set loose [lrange $loose 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend loose [$input getName]
    }
    lappend dangling [$driver getName]
    remove_cell $driver
  }
  if {![llength [$net getITerms]] && ![$net isDoNotTouch]} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "removed: $cut_pins SI pins and $cut_ports scan_out ports cut, $removed_latches lockup latches,\
  $removed_buffers hop and port buffers, [llength $dangling] buffers and inverters left driving nothing\
  ([join [lrange $dangling 0 5] " "]), $removed_nets nets"

set leftover [lmap inst [$block getInsts] {expr {[regexp {^scan_(lockup|hop|in_buffer|out_buffer)_} [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $leftover]} {
  error "old scan cells left: [lrange $leftover 0 4]"
}

# clock leaves
# A leaf is the set of flops on one clock net, whatever drives it: a leaf buffer, a gate copy or the
# lane branch.
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend leaf_flops [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
set leaves {}
foreach {net flops} $leaf_flops {
  set domain [clock_domain [lindex $flops 0]]
  if {$domain ni $scan_domain_order} {
    error "leaf $net: domain $domain is not in the scan domain order $scan_domain_order"
  }
  set xs [lmap flop $flops {lindex [centre $flop] 0}]
  set ys [lmap flop $flops {lindex [centre $flop] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lappend leaves [list $net $domain $x $y [llength $flops]]
}
set total [tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 4}]]
puts "scan flops: $total on [llength $leaves] clock leaves"

# leaf order
# The leaves of each domain run in a serpentine over their centroids, through horizontal bands. The
# band height that gives the shortest path over the centroids is taken, since leaves differ in size
# from one region to another.
proc serpentine {leaves band} {
  set keyed {}
  foreach leaf $leaves {
    lassign $leaf net domain x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc centroid_path {leaves} {
  set length 0
  foreach first [lrange $leaves 0 end-1] second [lrange $leaves 1 end] {
    set length [expr {$length + [distance [lrange $first 2 3] [lrange $second 2 3]]}]
  }
  return $length
}

set sequence {}
foreach domain $scan_domain_order {
  set members [lsearch -all -inline -index 1 $leaves $domain]
  set best {}
  foreach band {5.0 7.5 10.0 12.5 15.0 20.0} {
    set ordered [serpentine $members [dbu $band]]
    set length [centroid_path $ordered]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $band $ordered]
    }
  }
  lappend sequence {*}[lindex $best 2]
  puts [format "domain %s: %d leaves, %d flops, bands of %.1f um, %.0f um between centroids" $domain \
    [llength $members] [tcl::mathop::+ 0 {*}[lmap leaf $members {lindex $leaf 4}]] [lindex $best 1] [expr {[lindex $best 0] / 1000.0}]]
}

# chain cuts
# The leaf sequence is cut at leaf boundaries. Whole leaves seldom add up to an even share, so the
# leaves of a window around each cut may change sides, and the window grows until some split gives
# the chain its share. Of those splits, the one with the fewest domain changes is taken, then the one
# that moves the fewest leaves, nearest the cut. The share is exact to one flop, because the scan
# shift test holds the chains to that.
proc leaf_ends_on_first_stage {leaf} {
  global leaf_flops
  foreach flop [dict get $leaf_flops [lindex $leaf 0]] {
    if {![synchronizer_first_stage [$flop getName]]} {
      return 0
    }
  }
  return 1
}

# Splits of a window by subset sum: for each sum of the leaves taken, and each set of domains taken
# and left, the cheapest choice. A leaf that changes sides costs its distance from the cut in leaves.
proc window_splits {candidates first cut} {
  set splits [dict create {0 {} {}} {0 {}}]
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    set size [lindex $candidates $i 4]
    set domain [lindex $candidates $i 1]
    set position [expr {$first + $i}]
    set take_cost [expr {$position >= $cut ? $position - $cut + 1 : 0}]
    set leave_cost [expr {$position < $cut ? $cut - $position : 0}]
    set next [dict create]
    dict for {key choice} $splits {
      lassign $key sum taken_domains kept_domains
      lassign $choice cost taken
      set options [list \
        [list $sum $taken_domains [lsort -unique [concat $kept_domains $domain]]] [expr {$cost + $leave_cost}] $taken \
        [list [expr {$sum + $size}] [lsort -unique [concat $taken_domains $domain]] $kept_domains] [expr {$cost + $take_cost}] [concat $taken $i]]
      foreach {new_key new_cost new_taken} $options {
        if {![dict exists $next $new_key] || $new_cost < [lindex [dict get $next $new_key] 0]} {
          dict set next $new_key [list $new_cost $new_taken]
        }
      }
    }
    set splits $next
  }
  return $splits
}

# scores compared item by item, the first item first
proc better {score best} {
  foreach item $score other $best {
    if {$item != $other} {
      return [expr {$item < $other}]
    }
  }
  return 0
}

# Chains cut from the front of a leaf sequence, each chain in turn, and the figures of the cuts:
# the worst miss of an even share, the domain changes and the leaves that changed sides.
proc cut_chains {sequence} {
  global scan_chains
  set total [tcl::mathop::+ {*}[lmap leaf $sequence {lindex $leaf 4}]]
  set shortest [expr {$total / $scan_chains}]
  set longest [expr {($total + $scan_chains - 1) / $scan_chains}]
  set remaining $sequence
  set chains {}
  set cuts {}
  set worst 0
  set moved 0
  for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set left [tcl::mathop::+ {*}[lmap leaf $remaining {lindex $leaf 4}]]
    set after [expr {$scan_chains - $chain - 1}]
    set low [expr {max($shortest, $left - $after * $longest)}]
    set high [expr {min($longest, $left - $after * $shortest)}]

    set sum 0
    set cut 0
    while {$cut < [llength $remaining] && $sum + [lindex $remaining $cut 4] <= $low} {
      incr sum [lindex $remaining $cut 4]
      incr cut
    }
    set best {}
    foreach window {2 4 8 12 16 24 32} {
      set start [expr {max(1, $cut - $window)}]
      set stop [expr {min([llength $remaining], $cut + $window)}]
      set base [tcl::mathop::+ 0 {*}[lmap leaf [lrange $remaining 0 $start-1] {lindex $leaf 4}]]
      set candidates [lrange $remaining $start $stop-1]
      set base_domains [lsort -unique [lmap leaf [lrange $remaining 0 $start-1] {lindex $leaf 1}]]
      set next_domain [lindex $remaining $stop 1]
      dict for {key choice} [window_splits $candidates $start $cut] {
        lassign $key sum taken_domains kept_domains
        lassign $choice cost taken
        set length [expr {$base + $sum}]
        set miss [expr {$length < $low ? $low - $length : $length > $high ? $length - $high : 0}]
        # domain changes on both sides of the cut, each a lockup latch
        set changes [expr {[llength [lsort -unique [concat $base_domains $taken_domains]]] + [llength [lsort -unique [concat $kept_domains $next_domain]]]}]
        set score [list $miss $changes $cost]
        if {$best eq "" || [better $score [lindex $best 0]]} {
          set best [list $score $start $stop $taken]
        }
      }
      if {[lindex $best 0 0] == 0} {
        break
      }
    }
    lassign $best score start stop taken
    set candidates [lrange $remaining $start $stop-1]
    set kept {}
    set sides 0
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      if {$i ni $taken} {
        lappend kept [lindex $candidates $i]
      }
      if {($i in $taken) != ($start + $i < $cut)} {
        incr sides
      }
    }
    lappend cuts [list $sides $window]
    lappend chains [concat [lrange $remaining 0 $start-1] [lmap i $taken {lindex $candidates $i}]]
    set remaining [concat $kept [lrange $remaining $stop end]]
    set worst [expr {max($worst, [lindex $score 0])}]
    incr moved $sides
  }
  lappend chains $remaining
  set changes 0
  foreach leaves $chains {
    incr changes [expr {[llength [lsort -unique [lmap leaf $leaves {lindex $leaf 1}]]] - 1}]
  }
  return [list $chains [list $worst $changes $moved] $cuts]
}

# The cuts are made from either end of the sequence, and the better set is kept, because the large
# leaves at one end can leave no even cut there.
lassign [cut_chains $sequence] forward forward_figures forward_cuts
lassign [cut_chains [lreverse $sequence]] backward backward_figures backward_cuts
set backward [lreverse [lmap leaves $backward {lreverse $leaves}]]
set backward_cuts [lreverse $backward_cuts]
puts "cuts from the first leaf: worst miss, domain changes, leaves out of order $forward_figures"
puts "cuts from the last leaf: worst miss, domain changes, leaves out of order $backward_figures"
set chain_leaves $forward
set cuts $forward_cuts
if {[better $backward_figures $forward_figures]} {
  set chain_leaves $backward
  set cuts $backward_cuts
}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lassign [lindex $cuts $chain] sides window
  puts "cut between chains $chain and [expr {$chain + 1}]: $sides leaves change sides in a window of $window leaves either way"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {[leaf_ends_on_first_stage [lindex $chain_leaves $chain end]]} {
    error "chain $chain ends on a leaf of synchronizer first stages only"
  }
}
set lengths [lmap leaves $chain_leaves {tcl::mathop::+ {*}[lmap leaf $leaves {lindex $leaf 4}]}]
set mean [expr {double($total) / $scan_chains}]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "chain lengths %s, spread %.2f%% of the mean" [join $lengths " "] [expr {100.0 * $spread}]]
if {$spread > 0.02} {
  error "chain lengths differ by more than 2% of their mean"
}

# flop order in a leaf
# Nearest neighbour from the flop closest to where the chain enters, then reversals of any stretch
# that shortens the path from the entry to the next leaf.
proc leaf_order {flops entry target} {
  set points [lmap flop $flops {centre $flop}]
  set count [llength $flops]
  set path {}
  set free {}
  for {set i 0} {$i < $count} {incr i} {
    lappend free $i
  }
  set here $entry
  while {[llength $free]} {
    set nearest [lindex $free 0]
    foreach i $free {
      if {[distance $here [lindex $points $i]] < [distance $here [lindex $points $nearest]]} {
        set nearest $i
      }
    }
    lappend path $nearest
    set free [lsearch -all -inline -not -exact $free $nearest]
    set here [lindex $points $nearest]
  }

  set improved 1
  for {set round 0} {$improved && $round < 50} {incr round} {
    set improved 0
    for {set i 0} {$i < $count} {incr i} {
      set before [expr {$i == 0 ? $entry : [lindex $points [lindex $path $i-1]]}]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set first [lindex $points [lindex $path $i]]
        set last [lindex $points [lindex $path $j]]
        set gain [expr {[distance $before $first] - [distance $before $last]}]
        set beyond [expr {$j < $count - 1 ? [lindex $points [lindex $path $j+1]] : $target}]
        set gain [expr {$gain + [distance $last $beyond] - [distance $first $beyond]}]
        if {$gain > 0} {
          set path [concat [lrange $path 0 $i-1] [lreverse [lrange $path $i $j]] [lrange $path $j+1 end]]
          set improved 1
        }
      }
    }
  }
  return [lmap i $path {lindex $flops $i}]
}

# stitch
# Each chain enters and leaves through a buffer of its own, because sign-off asks for a buffer at
# every port that switches. A chain changes domain through a lockup latch on the launching clock.
set hops 0
set latches 0
set port_buffers 0
set domain_hops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set leaves_of_chain [lindex $chain_leaves $chain]
  set entry [port_centre "scan_in\[$chain\]"]
  set ordered {}
  for {set index 0} {$index < [llength $leaves_of_chain]} {incr index} {
    set leaf [lindex $leaves_of_chain $index]
    set target [expr {$index + 1 < [llength $leaves_of_chain] ? [lrange [lindex $leaves_of_chain $index+1] 2 3] : [port_centre "scan_out\[$chain\]"]}]
    set flops [leaf_order [dict get $leaf_flops [lindex $leaf 0]] $entry $target]
    foreach flop $flops {
      lappend ordered [list $flop [lindex $leaf 1]]
    }
    set entry [centre [lindex $flops end]]
  }

  # the last flop of a chain is no synchronizer first stage, and the cut made sure that its leaf holds another
  for {set candidate [expr {[llength $ordered] - 1}]} {[synchronizer_first_stage [[lindex $ordered $candidate 0] getName]]} {incr candidate -1} {}
  set ordered [concat [lreplace $ordered $candidate $candidate] [list [lindex $ordered $candidate]]]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous_net
  }
  set previous_net [scan_hop $previous_net [lindex $ordered 0 0] "scan_in_buffer_$chain"]
  incr port_buffers
  set previous_domain [lindex $ordered 0 1]
  set previous_inst NULL
  foreach member $ordered {
    lassign $member inst domain
    if {$domain ne $previous_domain} {
      set latch [lockup_latch $previous_net $previous_inst "scan_lockup_${chain}_$latches"]
      incr latches
      set previous_net [output_net $latch Q "[$latch getName]_q"]
      lappend domain_hops [list [$latch getName] [$inst getName]]
    }
    if {[$inst isDoNotTouch] || ($previous_inst ne "NULL" && [$previous_inst isDoNotTouch])} {
      set previous_net [scan_hop $previous_net $inst "scan_hop_$hops"]
      incr hops
    }
    connect_pin $inst SI $previous_net
    set previous_net [output_net $inst QN "scan_chain_${chain}_[string map {/ _ [ _ ] _ $ _ \\ {}} [$inst getName]]_qn"]
    set previous_domain $domain
    set previous_inst $inst
  }

  if {[$previous_inst isDoNotTouch]} {
    set previous_net [scan_hop $previous_net $previous_inst "scan_hop_$hops"]
    incr hops
  } else {
    set previous_net [scan_hop $previous_net $previous_inst "scan_out_buffer_$chain"]
    incr port_buffers
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
}
puts "added: $latches lockup latches, $hops buffers beside lane flops, $port_buffers port buffers"
global_connect

# New cells join their fence and are legalized with the rest.
join_fences
legalize_in_fences
check_placement -verbose

chain_figures after

# The constraints are read on the new stitch only. The port budgets refer to a register clock pin,
# and OpenSTA crashes once the cell of such a pin is deleted, as an old lockup latch can be.
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
write_hop_sdc $flow_dir/4_2_scan_leaves.sdc $domain_hops
read_sdc $flow_dir/4_2_scan_leaves.sdc

report_stage scan_leaves 1
write_db $flow_dir/4_2_scan_leaves.odb
