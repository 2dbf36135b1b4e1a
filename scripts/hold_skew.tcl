set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/6_final.odb"}]

# inputs, checked before the session loads
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
if {![info exists ::env(SPEF_FF)]} {
  puts "FAIL no extracted parasitics at FF: SPEF_FF is not set"
  exit 1
}
if {![file exists $::env(SPEF_FF)]} {
  puts "FAIL no extracted parasitics at FF: $::env(SPEF_FF) does not exist"
  exit 1
}

set ::env(CLOCK_CORNER) FF
set ::env(CLOCK_MODE) func
set ::env(CLOCK_DB) $database
source scripts/corner_session.tcl
set block [ord::get_db_block]

# register-D hold cells and the flops behind them
set problems {}
set described {}
source scripts/hold_procs.tcl
set hold_cells 0
set cells {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_cells
  set ends [hold_endpoints $inst]
  if {[dict size $ends] && [lsort -unique [dict values $ends]] eq "register_d"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [$inst getName] [list "[$inst getName]/[[$iterm getMTerm] getName]" [dict keys $ends]]
      }
    }
  }
}
set problems [lsort -unique $problems]
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL $problem"
  }
  puts "FAIL hold-repair cells of $database cannot be traced: [llength $problems] problems"
  exit 1
}
if {!$hold_cells} {
  puts "FAIL no hold-repair cell (hold<N>) in $database"
  exit 1
}
if {![dict size $cells]} {
  puts "FAIL none of the $hold_cells hold-repair cells of $database reaches register D pins alone"
  exit 1
}

# leaf cell driving a clock pin, its kind and the net on its clock input
proc leaf_of {pin_name} {
  global leaves
  set pin [sta::find_pin $pin_name]
  set iterm [expr {$pin eq "" || $pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock pin $pin_name has no net"
  }
  set net [$iterm getNet]
  set key [$net getName]
  if {[info exists leaves($key)]} {
    return $leaves($key)
  }
  lassign [input_driver $net] kind driver
  if {$kind eq "port"} {
    set leaves($key) [list $driver other -]
    return $leaves($key)
  }
  if {$kind ne "pin"} {
    error "clock net $key has no driver"
  }
  set cell [$driver getInst]
  set name [$cell getName]
  set master [[$cell getMaster] getName]
  set input [$cell findITerm CLK]
  if {$input eq "NULL"} {
    set input [$cell findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "clock leaf $name ($master) has no net on CLK or A"
  }
  if {[string match ICG* $master] && [string match u_slice*/u_gate*/u_icg_* $name]} {
    set leaf_kind "gate copy"
  } elseif {[string match BUF* $master] && [regexp {^clkbuf_leaf_[0-9]+_core_clock_tree_regs$} $name]} {
    set leaf_kind "buffer leaf"
  } else {
    set leaf_kind other
  }
  set leaves($key) [list $name $leaf_kind [[$input getNet] getName]]
  return $leaves($key)
}

# A cell in front of an asynchronous crossing has no hold check in func mode, because the constraints
# cut hold between the two clocks. Such a cell is counted apart, and any other cell without a hold path fails.
proc crossing {through pins output} {
  set path_ends [find_timing_paths -path_delay min -through $through -to $pins -unconstrained]
  if {![llength $path_ends]} {
    error "no hold path through $output"
  }
  set path_end [lindex $path_ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set launch_clock [get_property $path_end startpoint_clock]
  set end [get_full_name [get_property $path_end endpoint]]
  set capture_pin [sta::find_pin [regsub {/[^/]+$} $end /CLK]]
  set capture_clocks {}
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture_clocks [lmap clock [get_property $capture_pin clocks] {get_name $clock}]
  }
  if {$launch_clock eq "" || $launch_clock eq "NULL" || ![llength $capture_clocks] ||
      [get_name $launch_clock] in $capture_clocks} {
    error "no hold path through $output, and its path from $start to $end is no crossing between clocks"
  }
  return [dict create checked 0 start $start launch_clock [get_name $launch_clock] \
    capture_clock [join [lsort $capture_clocks] +]]
}

# Arrivals are read from the full clock report of the same path, because a path end carries no
# arrival at the launching clock pin. The slack of the report must match the path end.
set number {(-?[0-9]+\.[0-9]+)}
proc worst_hold {output pin_names} {
  global number
  foreach name [list $output {*}$pin_names] {
    if {[sta::find_pin $name] in {"" NULL}} {
      error "no timing pin $name"
    }
  }
  set through [sta::find_pin $output]
  set pins [lmap name $pin_names {sta::find_pin $name}]
  set path_ends [find_timing_paths -path_delay min -through $through -to $pins -sort_by_slack]
  if {![llength $path_ends]} {
    return [crossing $through $pins $output]
  }
  set path_end [lindex $path_ends 0]
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_property $path_end startpoint]
  set start_name [get_full_name $start]
  set start_is_port [sta::Pin_is_top_level_port $start]
  set capture_pin [get_full_name [get_property $path_end endpoint_clock_pin]]

  sta::with_output_to_variable text [list report_checks -path_delay min -through $through -to $pins \
    -sort_by_slack -format full_clock_expanded -digits 3 -no_line_splits]
  set pin_line "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+(\\S+)\\s+\\(\[^)\]*\\)\\s*$"
  set section launch
  set previous {}
  set launch_pin {}
  set launch_arrival {}
  set capture_arrival {}
  set crpr {}
  set report_slack {}
  foreach line [split $text \n] {
    if {[regexp "^\\s*$number\\s+data arrival time" $line]} {
      set section capture
    } elseif {[regexp $pin_line $line -> delay time name]} {
      if {$section eq "launch" && $launch_pin eq "" && !$start_is_port && $name eq $start_name} {
        lassign $previous launch_pin launch_arrival
      }
      if {$section eq "capture" && $capture_arrival eq "" && $name eq $capture_pin} {
        set capture_arrival $time
      }
      set previous [list $name $time]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+\[\\^v\]\\s+input external delay" $line]} {
      if {$section eq "launch" && $launch_pin eq "" && $start_is_port} {
        lassign $previous launch_pin launch_arrival
      }
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> crpr]} {
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> report_slack]} {
      break
    }
  }
  if {$launch_arrival eq "" || $capture_arrival eq "" || $report_slack eq "" || $crpr eq ""} {
    error "unparsed hold report through $output: launch '$launch_arrival' capture '$capture_arrival'\
      slack '$report_slack' pessimism '$crpr'"
  }
  if {abs($report_slack - $slack) > 0.01} {
    error "hold report through $output gives slack $report_slack ps, the path end [format %.3f $slack] ps"
  }
  if {!$start_is_port && [regsub {/[^/]+$} $launch_pin {}] ne [regsub {/[^/]+$} $start_name {}]} {
    error "launching clock pin $launch_pin is not on the startpoint $start_name"
  }
  return [dict create checked 1 slack $slack start $start_name launch_pin $launch_pin launch $launch_arrival \
    capture_pin $capture_pin capture $capture_arrival crpr $crpr port $start_is_port]
}

# worst hold path through each cell to the flops behind it
set rows {}
set multiple 0
set crossings {}
dict for {cell entry} $cells {
  lassign $entry output pins
  if {[catch {set worst [worst_hold $output $pins]} message]} {
    puts "FAIL $cell: $message"
    exit 1
  }
  if {![dict get $worst checked]} {
    dict lappend crossings "[dict get $worst launch_clock] to [dict get $worst capture_clock]" $cell
    continue
  }
  if {[llength $pins] > 1} {
    incr multiple
  }
  set launch [list [dict get $worst start] "input port" -]
  if {[catch {
    if {![dict get $worst port]} {
      set launch [leaf_of [dict get $worst launch_pin]]
    }
    set capture [leaf_of [dict get $worst capture_pin]]
  } message]} {
    puts "FAIL $cell: $message"
    exit 1
  }
  lassign $launch launch_leaf launch_kind
  lassign $capture capture_leaf capture_kind parent
  set difference [expr {[dict get $worst capture] - [dict get $worst launch]}]
  set skew [expr {$difference + [dict get $worst crpr]}]
  lappend rows [list $cell $difference $skew $launch_kind $launch_leaf $capture_kind $capture_leaf $parent \
    [dict get $worst slack]]
}
set total [llength $rows]
if {!$total} {
  puts "FAIL no register-D hold-repair cell of $database has a hold path in func mode"
  exit 1
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc tenths {value} {
  format %.1f [expr {round($value * 10) / 10.0}]
}

proc table {channel widths headings rows} {
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {format "%%-%ds" $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $format {*}$headings]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format $format {*}$row]]
  }
  puts $channel $rule
}

# histogram in 10 ps bins, of the difference as read and of the skew after the pessimism credit
proc bin_of {value} {
  expr {int(floor($value / 10.0)) * 10}
}
set differences [lmap row $rows {lindex $row 1}]
set skews [lmap row $rows {lindex $row 2}]
set low [bin_of [tcl::mathfunc::min {*}$differences {*}$skews]]
set high [bin_of [tcl::mathfunc::max {*}$differences {*}$skews]]
set difference_bins {}
set skew_bins {}
for {set bin $low} {$bin <= $high} {incr bin 10} {
  dict set difference_bins $bin 0
  dict set skew_bins $bin 0
}
foreach difference $differences skew $skews {
  dict incr difference_bins [bin_of $difference]
  dict incr skew_bins [bin_of $skew]
}
set histogram_rows {}
dict for {bin count} $difference_bins {
  set skew_count [dict get $skew_bins $bin]
  lappend histogram_rows [list "$bin to [expr {$bin + 10}]" $count [tenths [expr {100.0 * $count / $total}]] \
    $skew_count [tenths [expr {100.0 * $skew_count / $total}]]]
}

# launch and capture leaf kinds
set pairs {}
foreach row $rows {
  lassign $row cell difference skew launch_kind launch_leaf capture_kind capture_leaf parent slack
  dict lappend pairs [list $launch_kind $capture_kind] \
    [list $difference $skew [expr {$launch_leaf eq $capture_leaf}] $slack]
}
set pair_rows {}
foreach pair [lsort [dict keys $pairs]] {
  set entries [dict get $pairs $pair]
  set pair_differences [lmap entry $entries {lindex $entry 0}]
  set pair_skews [lmap entry $entries {lindex $entry 1}]
  set same [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 2}]]
  lappend pair_rows [list {*}$pair [llength $entries] $same [tenths [mean $pair_differences]] \
    [tenths [tcl::mathfunc::min {*}$pair_differences]] \
    [tenths [tcl::mathfunc::max {*}$pair_differences]] \
    [tenths [mean $pair_skews]] [tenths [tcl::mathfunc::max {*}$pair_skews]] \
    [tenths [mean [lmap entry $entries {lindex $entry 3}]]]]
}

# capture leaves and their parent nets
set leaf_cells {}
set leaf_details {}
set parent_cells {}
set parent_leaves {}
foreach row $rows {
  lassign $row cell difference skew launch_kind launch_leaf capture_kind capture_leaf parent
  dict lappend leaf_cells $capture_leaf [list $difference $skew]
  dict set leaf_details $capture_leaf [list $capture_kind $parent]
  dict lappend parent_cells $parent [list $difference $skew]
  dict set parent_leaves $parent $capture_leaf 1
}
proc ranked {groups} {
  set counts [lmap {name entries} $groups {list $name [llength $entries]}]
  lrange [lsort -index 1 -integer -decreasing [lsort -index 0 $counts]] 0 9
}
proc means {entries} {
  lmap index {0 1} {tenths [mean [lmap entry $entries {lindex $entry $index}]]}
}
set leaf_rows {}
foreach ranking [ranked $leaf_cells] {
  lassign $ranking leaf count
  lappend leaf_rows [list $leaf {*}[dict get $leaf_details $leaf] $count {*}[means [dict get $leaf_cells $leaf]]]
}
set parent_rows {}
foreach ranking [ranked $parent_cells] {
  lassign $ranking parent count
  lappend parent_rows [list $parent [dict size [dict get $parent_leaves $parent]] $count \
    {*}[means [dict get $parent_cells $parent]]]
}

# above the hold uncertainty
set difference_above 0
set skew_above 0
foreach difference $differences skew $skews {
  incr difference_above [expr {$difference > 10.0}]
  incr skew_above [expr {$skew > 10.0}]
}
set difference_share [expr {100.0 * $difference_above / $total}]
set skew_share [expr {100.0 * $skew_above / $total}]

set crossing_rows [lmap {clocks names} $crossings {list $clocks [llength $names] [lindex [lsort $names] 0]}]
set crossing_cells [tcl::mathop::+ 0 {*}[lmap row $crossing_rows {lindex $row 1}]]
set register_cells [expr {$total + $crossing_cells}]

set histogram_layout {{12 10 6 8 6} {"bin ps" difference "%" skew "%"}}
set pair_layout {
  {12 12 6 5 8 7 7 8 8 8}
  {launch capture cells same "mean ps" "min ps" "max ps" "skew ps" "max skew" "slack ps"}
}
set leaf_layout {{40 12 48 6 8 8} {"capture leaf" kind "parent net" cells "mean ps" "skew ps"}}
set parent_layout {{48 7 6 8 8} {"parent net" leaves cells "mean ps" "skew ps"}}
set crossing_layout {{40 6 60} {crossing cells "example cell"}}
puts "register-D hold-repair cells of $database at FF: $register_cells of $hold_cells, $total with a hold path,\
  $multiple of those reach more than one flop"
table stdout {*}$histogram_layout $histogram_rows
table stdout {*}$pair_layout $pair_rows
table stdout {*}$leaf_layout $leaf_rows
table stdout {*}$parent_layout $parent_rows
table stdout {*}$crossing_layout $crossing_rows
puts [format "difference above 10 ps: %d of %d cells (%.1f%%), skew after the pessimism credit: %d (%.1f%%)" \
  $difference_above $total $difference_share $skew_above $skew_share]

# A name that ends in an underscore would read as a link target, so it is escaped.
proc rst_rows {rows} {
  lmap row $rows {lmap cell $row {regsub {_$} $cell {\\_}}}
}

file mkdir $report_dir
set channel [open $report_dir/hold_skew.rst w]
puts $channel "Clock skew at register-D hold-repair cells\n==========================================\n"
puts $channel "Database $database, extracted parasitics [file tail $::env(SPEF_FF)], FF corner alone, func mode\
  with the derate of the constraints. $register_cells of the $hold_cells hold-repair cells reach register D pins\
  only. $total of them lie on a hold path, and for each the worst hold path through the cell to the flops behind\
  it is taken ($multiple cells reach more than one flop).\n"
puts $channel "The difference is the capture clock arrival at the flop's clock pin less the launch clock arrival at the\
  launching clock pin, both as the path reports them, the launch early and the capture late. The skew is that\
  difference after the clock reconvergence pessimism credit of the path, which gives back the derate on the clock\
  path that launch and capture share. The skew is what the hold check sees against its 10 ps of uncertainty.\
  For an input port the launch arrival is that of the reference pin of its input delay.\n"
puts $channel "Leaf kinds: a gate copy is a slice clock gate at a leaf of core_clk, a buffer leaf is one of the register\
  buffers under ``clkbuf_regs_0_``, and other covers every remaining leaf (fetch, lane and ring leaves, SRAM leaves,\
  other tree buffers).\n"
puts $channel "Cells by difference and by skew, in 10 ps bins:\n"
table $channel {*}$histogram_layout $histogram_rows
puts $channel "\nCells by the kinds of the launching and the capturing leaf, with the number launched and captured by\
  one leaf (same), the mean, least and largest difference, the mean and largest skew, and the mean hold slack\
  in ps:\n"
table $channel {*}$pair_layout $pair_rows
puts $channel "\nCapture leaves with the most cells:\n"
table $channel {*}$leaf_layout [rst_rows $leaf_rows]
puts $channel "\nParent nets of the capture leaves with the most cells:\n"
table $channel {*}$parent_layout [rst_rows $parent_rows]
puts $channel [format "\n%d of the %d cells (%.1f%%) see a difference above the 10 ps of hold uncertainty, and %d\
  (%.1f%%) a skew above it." $difference_above $total $difference_share $skew_above $skew_share]
if {[llength $crossing_rows]} {
  puts $channel "\nCells that lie only on asynchronous crossings, which have no hold check in func mode:\n"
  table $channel {*}$crossing_layout [rst_rows $crossing_rows]
}
close $channel

set channel [open $report_dir/hold_skew.txt w]
puts $channel "hold_cells $hold_cells"
puts $channel "register_d_cells $register_cells"
puts $channel "register_d_cells_timed $total"
puts $channel "register_d_cells_crossing $crossing_cells"
puts $channel "cells_with_several_flops $multiple"
puts $channel "difference_above_10ps_cells $difference_above"
puts $channel [format "difference_above_10ps_share %.3f" $difference_share]
puts $channel "skew_above_10ps_cells $skew_above"
puts $channel [format "skew_above_10ps_share %.3f" $skew_share]
puts $channel [format "difference_mean %.3f" [mean $differences]]
puts $channel [format "skew_mean %.3f" [mean $skews]]
dict for {bin count} $difference_bins {
  puts $channel "difference_bin_${bin}_cells $count"
}
dict for {bin count} $skew_bins {
  puts $channel "skew_bin_${bin}_cells $count"
}
foreach row $pair_rows {
  lassign $row launch capture count same mean minimum maximum skew
  set key "pair_[string map {" " _} $launch]_[string map {" " _} $capture]"
  puts $channel "${key}_cells $count"
  puts $channel "${key}_same_leaf $same"
  puts $channel "${key}_difference_mean $mean"
  puts $channel "${key}_skew_mean $skew"
}
close $channel
puts "hold skew of $total register-D hold-repair cells written to $report_dir/hold_skew.rst"
exit 0
