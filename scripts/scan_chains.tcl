#!/usr/bin/env tclsh
# usage: tclsh scripts/scan_chains.tcl NETLIST TABLE

lassign $argv netlist table
set failed 0

proc fail {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

proc net_name {text} {
  return [string trimleft [string trim $text] \\]
}

set channel [open $netlist]
set text [read $channel]
close $channel

# instances, drivers and assign aliases of the flat netlist
set output_pins {Y Q QN GCLK CON SN H L}
set scan_flops 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)$} $statement -> left right]} {
    set alias([net_name $left]) [net_name $right]
    continue
  }
  if {[regexp {^(input|output)\s+\[(\d+):0\]\s+scan_(in|out)$} $statement -> direction msb port]} {
    set width($port) [expr {$msb + 1}]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+ |\S+)\s*\((.*)\)$} $statement -> master name connections]} {
    continue
  }
  if {$master in {module input output inout wire}} {
    continue
  }
  set name [net_name $name]
  set master_of($name) $master
  foreach {whole pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^(){}\s]+)\s*\)} $connections] {
    set net [net_name $net]
    set pin_net($name,$pin) $net
    if {$pin in $output_pins} {
      lappend drivers($net) $name
    }
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
}

if {![info exists width(in)] || ![info exists width(out)] || $width(in) != $width(out)} {
  fail "scan_in and scan_out ports not found or of different widths in $netlist"
  exit 1
}
set chains $width(in)
if {$scan_flops == 0} {
  fail "no SDFH flops in $netlist"
  exit 1
}

# each chain from its scan_out back to scan_in, through flops, lockup latches, buffers and inverters
set table_channel [open $table w]
puts $table_channel "$scan_flops $chains"
set on_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set flops 0
  set latches 0
  set inverting 0
  set broken ""
  while {$broken eq ""} {
    for {set hops 0} {[info exists alias($net)] && $hops < 16} {incr hops} {
      set net $alias($net)
    }
    if {![info exists drivers($net)]} {
      if {![regexp {^scan_in\[(\d+)\]$} $net -> source]} {
        set broken "net $net has no driving cell"
      } elseif {$source != $chain} {
        set broken "starts at scan_in\[$source\]"
      }
      break
    }
    if {[llength $drivers($net)] > 1} {
      set broken "net $net has [llength $drivers($net)] drivers"
      break
    }
    set inst [lindex $drivers($net) 0]
    if {[info exists chain_of($inst)]} {
      set broken "runs into chain $chain_of($inst) at $inst"
      break
    }
    set chain_of($inst) $chain
    switch -regexp -- $master_of($inst) {
      {^SDFH} {
        incr flops
        set inverting [expr {!$inverting}]
        set input SI
      }
      {^DLL} {
        incr latches
        set input D
      }
      {^(BUF|HB)} {
        set input A
      }
      {^INV} {
        set inverting [expr {!$inverting}]
        set input A
      }
      default {
        set broken "net $net is driven by $master_of($inst) $inst"
        break
      }
    }
    if {![info exists pin_net($inst,$input)]} {
      set broken "$inst has no net on $input"
      break
    }
    set net $pin_net($inst,$input)
  }
  incr on_chain $flops

  if {$broken ne ""} {
    fail "chain $chain: $broken, after $flops flops from scan_out\[$chain\]"
    puts $table_channel "$chain -1 0 $latches"
    set flops -1
  } else {
    puts "chain $chain: $flops flops, $latches lockup latches, [expr {$inverting ? {inverting} : {not inverting}}]"
    puts $table_channel "$chain $flops $inverting $latches"
  }
  set length($chain) $flops
}
close $table_channel

# every scan flop on exactly one chain, chains balanced
if {$on_chain != $scan_flops} {
  set outside {}
  foreach {inst master} [array get master_of] {
    if {[string match SDFH* $master] && ![info exists chain_of($inst)]} {
      lappend outside $inst
      if {[llength $outside] == 3} {
        break
      }
    }
  }
  fail "[expr {$scan_flops - $on_chain}] of $scan_flops scan flops on no chain, for example [join $outside {, }]"
}
# A functional ECO adds its flops to the chains of their clock leaves, so its chains are held to a
# spread in percent (SCAN_CHAIN_SPREAD_PCT) instead of to one flop.
if {[info exists ::env(SCAN_CHAIN_SPREAD_PCT)]} {
  set lengths [lmap chain [lsort -integer [array names length]] {expr {$length($chain) >= 0 ? $length($chain) : [continue]}}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  if {$spread > $::env(SCAN_CHAIN_SPREAD_PCT)} {
    fail [format "chains of %d to %d flops, %.2f%% apart against %s%%" $shortest $longest $spread $::env(SCAN_CHAIN_SPREAD_PCT)]
  } else {
    puts [format "chains of %d to %d flops, %.2f%% apart, within %s%%" $shortest $longest $spread $::env(SCAN_CHAIN_SPREAD_PCT)]
  }
} else {
  set shortest [expr {$scan_flops / $chains}]
  set longest [expr {($scan_flops + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$length($chain) >= 0 && ($length($chain) < $shortest || $length($chain) > $longest)} {
      fail "chain $chain: $length($chain) flops, balanced chains hold $shortest to $longest"
    }
  }
}
puts "netlist walk: $scan_flops scan flops in $chains chains"
exit $failed
