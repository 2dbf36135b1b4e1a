source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/5_2_detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $flow_dir/5_2_detail_route.spef
read_spef -corner fast $flow_dir/5_2_detail_route.spef

set block [ord::get_db_block]
set database [ord::get_db]

# latest rising arrival of core_clk at a clock pin, at SS, in ps
proc sink_arrival {pin} {
  sta::worst_slack_cmd max
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ core_clk \^} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

# SRAM clock leaves
# Each SRAM leaf was sized on placement estimates and came out up to 25 ps after the registers of
# its neighbour leaves, which made the SRAMs the latest core_clk sinks. On the routed wires it is
# resized to the size that clocks its SRAM closest to, and not after, the earliest of those registers.
set families {
  BUF {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
  ICG {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
}
set changed {}
foreach leaf [$block getInsts] {
  if {![string match *_ram_clock_leaf [$leaf getName]]} {
    continue
  }
  set master [[$leaf getMaster] getName]
  set family [expr {[string match ICG* $master] ? "ICG" : "BUF"}]
  set input_pin [expr {$family eq "ICG" ? "CLK" : "A"}]
  set output_pin [expr {$family eq "ICG" ? "GCLK" : "Y"}]
  set parent [[$leaf findITerm $input_pin] getNet]
  set sram_pin [get_pins [string map {_clock_leaf {}} [$leaf getName]]/clk]

  set registers {}
  foreach iterm [$parent getITerms] {
    set sibling [$iterm getInst]
    if {$sibling eq $leaf || ![$iterm isInputSignal] || [string match *_ram_clock_leaf [$sibling getName]]} {
      continue
    }
    set sibling_output [$sibling findITerm $output_pin]
    if {$sibling_output eq "NULL" || [$sibling_output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$sibling_output getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        set arrival [sink_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        if {$arrival ne ""} {
          lappend registers $arrival
        }
      }
    }
  }
  if {![llength $registers]} {
    puts "[$leaf getName]: no registers beside it, left as $master"
    continue
  }
  set target [tcl::mathfunc::min {*}$registers]
  set before [sink_arrival $sram_pin]

  set best {}
  foreach size [dict get $families $family] {
    $leaf swapMaster [$database findMaster $size]
    set offset [expr {[sink_arrival $sram_pin] - $target}]
    set score [expr {$offset > 0 ? 1000 + $offset : -$offset}]
    if {$best eq "" || $score < [lindex $best 2]} {
      set best [list $size $offset $score]
    }
  }
  $leaf swapMaster [$database findMaster [lindex $best 0]]
  puts [format "%s: %s to %s, SRAM at %+.1f ps from its earliest neighbour register, was %+.1f" \
    [$leaf getName] $master [lindex $best 0] [lindex $best 1] [expr {$before - $target}]]
  if {[lindex $best 0] ne $master} {
    lappend changed $leaf
  }
}

# Only the resized leaves may move while they are legalized, and the wires of their nets are
# routed again.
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

# slew on the extracted wires
# The clock gates' test enables came out of routing at up to 337 ps at FF, over the 320 ps limit,
# on nets that the estimate had left just under it. repair_design runs again with a margin, on the
# extracted parasitics, and its new buffers are placed and routed with the resized leaves.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
source $platform_dir/setRC.tcl
set_dont_use [concat $dont_use_cells $slvt_cells]
repair_design -slew_margin 15
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco            slew repair added [expr {[llength [$block getInsts]] - [dict size $before]}] buffers"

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

  foreach leaf $changed {
    foreach iterm [$leaf getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 1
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
set summary [format "%-14s leaves resized %d violations %d" eco [llength $changed] $violations]
puts $summary
set channel [open $report_dir/summary.txt a]
puts $channel $summary
close $channel
report_stage eco
