set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
file mkdir $report_dir

if {[info exists ::env(CLOCK_CORNER)]} {
  source scripts/corner_session.tcl
  set corner $::env(CLOCK_CORNER)

  # worst slew over the clock pins of each clock, gates and SRAMs among them
  set slews {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew $edge max] * 1e12)}]
      }
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]_clock_slew
      if {![dict exists $slews $name] || $slew > [lindex [dict get $slews $name] 0]} {
        dict set slews $name [list $slew [sta::get_full_name $pin]]
      }
    }
  }
  set channel [open $report_dir/clock_report.$corner.slew.txt w]
  dict for {name worst} $slews {
    puts $channel [format "%s %.1f %s" $name {*}$worst]
  }
  close $channel
  if {$corner eq "TT"} {
    puts "clock slews at $corner from $database, $parasitics"
    exit 0
  }

  # sinks: register, latch and SRAM clock pins; the gates are inside the tree
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
      lappend sinks $pin
    }
  }

  set figures {}
  foreach clock {core_clk fetch_clk} {
    set early {}
    set late {}
    foreach pin $sinks {
      set arrival [clock_arrival $pin $clock]
      if {[llength $arrival]} {
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
      }
    }
    if {[llength $late]} {
      lappend figures ${clock}_sinks [llength $late]
      lappend figures ${clock}_insertion [tcl::mathfunc::max {*}$late]
      lappend figures ${clock}_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
    }
  }

  set launch {}
  foreach pin $sinks {
    if {[regexp {^u_lane[0-9]/} [sta::get_full_name $pin]]} {
      set arrival [clock_arrival $pin lane_clk]
      if {[llength $arrival]} {
        lappend launch [lindex $arrival 1]
      }
    }
  }
  if {[llength $launch] == 36} {
    lappend figures lane_clk_launch_insertion [tcl::mathfunc::max {*}$launch]
  }

  set forwarded {}
  foreach lane {0 1 2 3} {
    set arrival [clock_arrival [sta::get_port_pin [get_ports "tx_lclk\[$lane\]"]] tx_lclk$lane]
    if {[llength $arrival]} {
      lappend forwarded [lindex $arrival 1]
      lappend figures tx_lclk${lane}_insertion [lindex $arrival 1]
    }
  }
  if {[llength $forwarded] == 4} {
    lappend figures lane_clk_forwarded_insertion [tcl::mathfunc::max {*}$forwarded]
    lappend figures tx_lclk_lane_skew [expr {[tcl::mathfunc::max {*}$forwarded] - [tcl::mathfunc::min {*}$forwarded]}]
  }
  puts "clock figures at $corner from $database, $parasitics"
  write_figures $report_dir/clock_report.$corner.txt $figures
  exit 0
}

# Each corner runs in a session of its own, and this session judges what they wrote.
foreach corner {SS TT FF} {
  file delete -force $report_dir/clock_report.$corner.txt $report_dir/clock_report.$corner.slew.txt
  if {[catch {exec env CLOCK_CORNER=$corner openroad -no_init -exit -threads 4 scripts/clock_report.tcl \
      > $report_dir/clock_report.$corner.log 2>@1} message]} {
    puts "session at $corner stopped: [lindex [split $message \n] end]"
  }
}

# figure, corners, limit in ps; insertion is judged at SS, skew at both corners
set limits {
  core_clk_insertion           {SS}    350
  core_clk_skew                {SS FF} 80
  fetch_clk_insertion          {SS}    350
  fetch_clk_skew               {SS FF} 80
  lane_clk_launch_insertion    {SS}    350
  lane_clk_forwarded_insertion {SS}    350
  tx_lclk_lane_skew            {SS FF} 150
}
# release 1.1 holds core_clk tighter than the specification, SRAM clock pins counted
lappend limits core_clk_insertion {SS} 320 core_clk_skew {SS} 60

# Clock pin slew is held to 60 ps at TT. A max transition that the constraints set on clock paths
# (or on the whole design) holds at every corner.
set slew_clocks {core_clk fetch_clk ring_clk lane_clk}
foreach clock $slew_clocks {
  lappend limits ${clock}_clock_slew {TT} 60
}
set failures 0
set channel [open constraints/dsc_link_func.sdc]
set constraints [string map [list "\\\n" " "] [read $channel]]
close $channel
foreach line [split $constraints \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || [regexp -- {-data_path} $line] ||
      !([regexp -- {-clock_path} $line] || [regexp {current_design} $line])} {
    continue
  }
  if {![regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} $line match sdc_slew]} {
    puts "FAIL max transition not understood: $line"
    incr failures
    continue
  }
  set clocks $slew_clocks
  if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line match names]} {
    set clocks [lmap clock $slew_clocks {expr {$clock in $names ? $clock : [continue]}}]
  }
  foreach clock $clocks {
    lappend limits ${clock}_clock_slew {SS TT FF} $sdc_slew
  }
}

puts [format "| %-28s | %-6s | %9s | %9s | %-6s |" figure corner "value ps" "limit ps" result]
foreach corner {SS TT FF} {
  set figures {}
  set pins {}
  foreach file [list $report_dir/clock_report.$corner.txt $report_dir/clock_report.$corner.slew.txt] {
    if {![file exists $file]} {
      continue
    }
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict set figures {*}$line
      } elseif {[llength $line] == 3} {
        dict set figures {*}[lrange $line 0 1]
        dict set pins [lindex $line 0] [lindex $line 2]
      }
    }
    close $channel
  }
  foreach clock $slew_clocks {
    set name ${clock}_clock_slew
    set limited 0
    foreach {figure corners limit} $limits {
      if {$figure eq $name && $corner in $corners} {
        set limited 1
      }
    }
    if {$limited} {
      continue
    }
    if {[dict exists $figures $name]} {
      puts [format "| %-28s | %-6s | %9.1f | %9s | %-6s |" $name $corner [dict get $figures $name] "" ""]
    } else {
      puts "FAIL $name at $corner: no figure in $report_dir/clock_report.$corner.slew.txt"
      incr failures
    }
  }
  foreach {name corners limit} $limits {
    if {$corner ni $corners} {
      continue
    }
    if {![dict exists $figures $name]} {
      puts "FAIL $name at $corner: no figure in $report_dir/clock_report.$corner.txt or .slew.txt"
      incr failures
      continue
    }
    set value [dict get $figures $name]
    set result [expr {$value <= $limit ? "ok" : "FAIL"}]
    puts [format "| %-28s | %-6s | %9.1f | %9s | %-6s |" $name $corner $value $limit $result]
    if {$result eq "FAIL"} {
      puts "FAIL $name at $corner: $value ps over $limit ps[expr {[dict exists $pins $name] ? " at [dict get $pins $name]" : ""}]"
      incr failures
    }
  }
  foreach lane {0 1 2 3} {
    if {[dict exists $figures tx_lclk${lane}_insertion]} {
      puts [format "| %-28s | %-6s | %9.1f | %9s | %-6s |" tx_lclk${lane}_insertion $corner [dict get $figures tx_lclk${lane}_insertion] "" ""]
    }
  }
}
exit [expr {$failures > 0}]
