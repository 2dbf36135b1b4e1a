set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
file mkdir $report_dir

if {[info exists ::env(CLOCK_CORNER)]} {
  source scripts/corner_session.tcl
  set corner $::env(CLOCK_CORNER)

  # worst setup and hold slack, in ps, of each lane's outputs against its forwarded clock at the pins
  set figures {}
  foreach lane {0 1 2 3} {
    set outputs [get_ports [list "tx_d$lane\[*\]" "tx_v\[$lane\]"]]
    foreach {side name} {max setup min hold} {
      set ends [find_timing_paths -to $outputs -path_delay $side -group_path_count 9 -endpoint_path_count 1]
      if {[llength $ends] == 9} {
        lappend figures lane${lane}_$name [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
      }
    }
  }
  puts "lane window figures at $corner in $mode mode from $database, $parasitics"
  write_figures $report_dir/lane_window.$mode.$corner.txt $figures
  exit 0
}

# Each corner and mode runs in a session of its own, and this session judges what they wrote. The
# shift constraints keep the functional window against the forwarded clocks.
set modes {func shift}
foreach mode $modes {
  foreach corner {SS FF} {
    file delete -force $report_dir/lane_window.$mode.$corner.txt
    if {[catch {exec env CLOCK_CORNER=$corner CLOCK_MODE=$mode openroad -no_init -exit -threads 4 scripts/lane_window.tcl \
        > $report_dir/lane_window.$mode.$corner.log 2>@1} message]} {
      puts "session at $corner in $mode mode stopped: [lindex [split $message \n] end]"
    }
  }
}

# The data may change from 50 ps before to 50 ps after its tx_lclk edge. The constraints keep 10 ps
# of uncertainty inside that, so a slack s leaves the change within 40 - s ps of the edge.
set window 50.0
set uncertainty 10.0
set failures 0
puts [format "| %-5s | %-6s | %-6s | %14s | %13s | %12s | %11s | %-6s |" lane mode corner "earliest ps" "latest ps" "setup slack" "hold slack" result]
foreach mode $modes {
  foreach corner {SS FF} {
    set figures {}
    set file $report_dir/lane_window.$mode.$corner.txt
    if {[file exists $file]} {
      set channel [open $file]
      foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
          dict set figures {*}$line
        }
      }
      close $channel
    }
    foreach lane {0 1 2 3} {
      if {![dict exists $figures lane${lane}_setup] || ![dict exists $figures lane${lane}_hold]} {
        puts "FAIL lane $lane at $corner in $mode mode: no window in $file"
        incr failures
        continue
      }
      set setup [dict get $figures lane${lane}_setup]
      set hold [dict get $figures lane${lane}_hold]
      set earliest [expr {$hold - ($window - $uncertainty)}]
      set latest [expr {($window - $uncertainty) - $setup}]
      set result [expr {$setup >= 0 && $hold >= 0 ? "ok" : "FAIL"}]
      puts [format "| %-5d | %-6s | %-6s | %14.1f | %13.1f | %12.1f | %11.1f | %-6s |" $lane $mode $corner $earliest $latest $setup $hold $result]
      if {$result eq "FAIL"} {
        puts [format "FAIL lane %d at %s in %s mode: tx_d%d and tx_v\[%d\] change from %.1f to %.1f ps of tx_lclk\[%d\], outside +-%.0f ps" \
          $lane $corner $mode $lane $lane $earliest $latest $lane [expr {$window - $uncertainty}]]
        incr failures
      }
    }
  }
}
exit [expr {$failures > 0}]
