set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database [expr {[info exists ::env(HOLD_DB)] ? $::env(HOLD_DB) : "build/flow/6_final.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]

# limits of the release
foreach name {HOLD_MAX_CELLS HOLD_MAX_AREA} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    puts "FAIL no limit $name given"
    exit 1
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set problems {}
set described {}

source scripts/hold_procs.tcl

# every hold-repair cell, classed by the endpoints behind it
set class_names {
  register_d              "register D"
  sram_input              "SRAM input"
  scan_hop_within_leaf    "scan hop within a leaf"
  scan_hop_between_leaves "scan hop between leaves"
  lockup_latch            "lockup latch"
  clock_gate              "clock-gate pin"
  other                   "other"
  mixed                   "mixed"
}
set cells {}
set mixes {}
set other_kinds {}
set masters {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  set ends [hold_endpoints $inst]
  if {![dict size $ends]} {
    continue
  }

  # A cell whose endpoints fall in more than one class is counted as mixed, and the log and the
  # report break the mixed cells down by the classes that they reach.
  set classes [lsort -unique [dict values $ends]]
  if {"unknown" in $classes} {
    continue
  }
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } else {
    set class mixed
    dict incr mixes [join $classes +]
  }
  set kinds {}
  dict for {end end_class} $ends {
    if {$end_class eq "other"} {
      dict set kinds [dict get $described $end] 1
    }
  }
  foreach kind [dict keys $kinds] {
    dict incr other_kinds $kind
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict lappend cells $class $area
  dict lappend masters [$master getName] $area
}

set total [llength [concat {*}[dict values $cells]]]
if {!$total && ![llength $problems]} {
  lappend problems "no hold-repair cell (hold<N>) in $database"
}
set problems [lsort -unique $problems]
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "FAIL $problem"
  }
  if {[llength $problems] > 20} {
    puts "FAIL and [expr {[llength $problems] - 20}] more"
  }
  puts "FAIL $database cannot be classed: [llength $problems] problems"
  exit 1
}

# tables
proc sum {values} {
  expr [join [concat 0.0 $values] +]
}
set hold_area [sum [concat {*}[dict values $cells]]]
set rows {}
set figures [list hold_cells $total hold_area $hold_area]
dict for {class label} $class_names {
  set areas [expr {[dict exists $cells $class] ? [dict get $cells $class] : {}}]
  lappend rows [list $label [llength $areas] [sum $areas] [expr {100.0 * [llength $areas] / $total}]]
  lappend figures ${class}_cells [llength $areas] ${class}_area [sum $areas]
}
lappend rows [list total $total $hold_area 100.0]
set master_rows {}
foreach master [lsort [dict keys $masters]] {
  set areas [dict get $masters $master]
  lappend master_rows [list $master [llength $areas] [sum $areas]]
  lappend figures master_${master}_cells [llength $areas] master_${master}_area [sum $areas]
}
set mix_rows {}
foreach combination [lsort [dict keys $mixes]] {
  set labels [lmap class [split $combination +] {dict get $class_names $class}]
  lappend mix_rows [list [join $labels " + "] [dict get $mixes $combination]]
}

# limits, judged on the whole count and area
set results {}
foreach {figure value limit} [list hold_cells $total $::env(HOLD_MAX_CELLS) hold_area $hold_area $::env(HOLD_MAX_AREA)] {
  lappend results [list $figure $value $limit [expr {$value <= $limit ? "PASS" : "FAIL"}]]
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

set class_rows [lmap row $rows {lassign $row label count area share; list $label $count [format %.2f $area] [format %.1f $share]}]
set master_table [lmap row $master_rows {lassign $row master count area; list $master $count [format %.2f $area]}]
set result_rows [lmap row $results {lassign $row figure value limit result; list $figure [format [expr {$figure eq "hold_cells" ? "%d" : "%.2f"}] $value] $limit $result}]

puts "hold-repair cells of $database"
table stdout {24 6 9 9} {class cells "area um2" "share %"} $class_rows
table stdout {24 6 9} {master cells "area um2"} $master_table
puts "mixed cells by the classes that they reach"
foreach row $mix_rows {
  puts "  [lindex $row 0]: [lindex $row 1]"
}
puts "cells that reach endpoints of class other, alone or mixed"
dict for {kind count} $other_kinds {
  puts "  $kind: $count"
}

file mkdir $report_dir
set channel [open $report_dir/hold_classes.rst w]
puts $channel "Hold-repair cells by endpoint class\n===================================\n"
puts $channel "Database $database, $total hold-repair cells.\n"
table $channel {24 6 9 9} {class cells "area um2" "share %"} $class_rows
puts $channel "\nMixed cells by the classes that they reach:\n"
table $channel {72 6} {classes cells} $mix_rows
puts $channel "\nCells that reach endpoints of class other, alone or mixed:\n"
table $channel {28 6} {endpoint cells} [lmap {kind count} $other_kinds {list $kind $count}]
puts $channel "\nHold-repair cells by master:\n"
table $channel {24 6 9} {master cells "area um2"} $master_table
puts $channel "\nLimits:\n"
table $channel {12 9 9 6} {figure value limit result} $result_rows
close $channel

set channel [open $report_dir/hold_classes.txt w]
foreach {name value} $figures {
  puts $channel [expr {[string is integer $value] ? "$name $value" : [format "%s %.3f" $name $value]}]
}
close $channel

set failures 0
foreach row $results {
  lassign $row figure value limit result
  puts "$result $figure [format [expr {$figure eq "hold_cells" ? "%d" : "%.2f"}] $value], limit $limit"
  incr failures [expr {$result eq "FAIL"}]
}
exit [expr {$failures > 0}]
