source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl
source flow/scan_procs.tcl

read_db $flow_dir/3_1_global_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set database [ord::get_db]

# registers in a serpentine through horizontal bands, cut into equal chains
set band [dbu 10.0]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] [clock_domain $inst]]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$chains != $scan_chains} {
  error "$chains scan_in ports for $scan_chains chains"
}
set total [llength $flops]
puts "scan flops: $total in $chains chains"

set latch_master [$database findMaster $lockup_latch]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set hops 0
set latches 0
set domain_hops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]

  # each domain in one run, in order of first appearance, so the clock changes as seldom as possible
  set domains {}
  foreach member $members {
    if {[lindex $member 3] ni $domains} {
      lappend domains [lindex $member 3]
    }
  }
  set ordered {}
  foreach domain $domains {
    lappend ordered {*}[lsearch -all -inline -index 3 $members $domain]
  }

  # the last flop of a chain is no synchronizer first stage
  set end [expr {[llength $ordered] - 1}]
  for {set candidate $end} {$candidate >= 0} {incr candidate -1} {
    if {![synchronizer_first_stage [lindex $ordered $candidate 2]]} {
      break
    }
  }
  if {$candidate < 0} {
    error "chain $chain holds synchronizer first stages only"
  }
  if {$candidate != $end} {
    set ordered [concat [lreplace $ordered $candidate $candidate] [list [lindex $ordered $candidate]]]
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous_net
  }
  set previous_domain [lindex $ordered 0 3]
  set previous_inst NULL

  # Each chain enters and leaves through a buffer of its own, because sign-off asks for a buffer at
  # every port that switches.
  set previous_net [scan_hop $previous_net [$block findInst [lindex $ordered 0 2]] "scan_in_buffer_$chain"]
  foreach member $ordered {
    lassign $member row key name domain
    set inst [$block findInst $name]

    # lockup latch on the launching clock where the chain enters another domain
    if {$domain ne $previous_domain} {
      set latch [lockup_latch $previous_net $previous_inst "scan_lockup_${chain}_$latches"]
      incr latches
      set previous_net [output_net $latch Q "scan_lockup_${chain}_${latches}_q"]
      lappend domain_hops [list [$latch getName] $name]
    }

    if {[$inst isDoNotTouch] || ($previous_inst ne "NULL" && [$previous_inst isDoNotTouch])} {
      set previous_net [scan_hop $previous_net $inst "scan_hop_$hops"]
      incr hops
    }
    connect_pin $inst SI $previous_net
    set previous_net [output_net $inst QN "scan_chain_${chain}_[string map {/ _ [ _ ] _ $ _} $name]_qn"]
    set previous_domain $domain
    set previous_inst $inst
  }

  # the chain's last output replaces whatever drove scan_out in the netlist
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]] && [llength [[$iterm getNet] getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  if {[$previous_inst isDoNotTouch]} {
    set previous_net [scan_hop $previous_net $previous_inst "scan_hop_$hops"]
    incr hops
  } else {
    set previous_net [scan_hop $previous_net $previous_inst "scan_out_buffer_$chain"]
  }
  $port connect $previous_net
  puts [format "chain %d: %d flops, domains %s, ends on %s" $chain [llength $ordered] $domains [$previous_inst getName]]
}
puts "lockup latches: $latches, buffers beside lane flops: $hops"
global_connect

write_hop_sdc $flow_dir/3_2_scan_stitch.sdc $domain_hops
read_sdc $flow_dir/3_2_scan_stitch.sdc

report_stage scan_stitch 1
write_db $flow_dir/3_2_scan_stitch.odb
