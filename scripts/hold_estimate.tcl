set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]

# hold slack of every endpoint under 200 ps at each corner, on one kind of parasitics
if {[info exists ::env(HOLD_PARASITICS)]} {
  source flow/settings.tcl
  source flow/libraries.tcl
  set_thread_count 4
  set kind $::env(HOLD_PARASITICS)
  read_db [expr {$kind eq "global" ? $::env(HOLD_GLOBAL_DB) : $::env(HOLD_DB)}]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$kind eq "placement"} {
    # as the clock tree repair estimates them
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {$kind eq "global"} {
    # as the repair after global routing estimates them, on the database before detailed routing
    source $platform_dir/setRC.tcl
    estimate_parasitics -global_routing
  } elseif {$kind eq "extracted"} {
    read_spef -corner slow $::env(HOLD_SPEF)
    read_spef -corner fast $::env(HOLD_SPEF)
  } else {
    error "unknown parasitics $kind"
  }
  set channel [open $report_dir/hold_estimate.$kind.txt w]
  foreach corner {slow fast} {
    set count 0
    foreach path [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] -group_path_count 200000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 200] {
      puts $channel [format "%s %s %.2f" $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      incr count
    }
    puts "$corner: $count endpoints"
  }
  close $channel
  exit 0
}

# estimate less extraction at each endpoint that both list
proc read_slacks {file} {
  if {![file exists $file]} {
    error "no slacks in $file"
  }
  set channel [open $file]
  set slacks {}
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "line not understood in $file: $line"
    }
    dict set slacks [lindex $line 0],[lindex $line 1] [lindex $line 2]
  }
  close $channel
  return $slacks
}
# Clock gate test enables are left out, because scan_mode has no hold relation in the repairs.
# Endpoints within 30 ps on the extracted wires are the ones whose repair the margin decides.
set extracted [read_slacks $report_dir/hold_estimate.extracted.txt]
set channel [open $report_dir/hold_estimate.rst w]
foreach kind {placement global} {
  set estimated [read_slacks $report_dir/hold_estimate.$kind.txt]
  foreach corner {slow fast} {
    set differences {}
    dict for {key slack} $estimated {
      if {[string match $corner,* $key] && ![string match */SE $key] && [dict exists $extracted $key] && [dict get $extracted $key] < 30} {
        lappend differences [expr {$slack - [dict get $extracted $key]}]
      }
    }
    if {[llength $differences] < 100} {
      error "only [llength $differences] endpoints at $corner"
    }
    set differences [lsort -real $differences]
    set count [llength $differences]
    set line "$kind estimate at $corner: $count endpoints within 30 ps, estimate less extraction"
    foreach quantile {0.5 0.9 0.95 0.99 1.0} {
      append line [format ", %g %.1f ps" $quantile [lindex $differences [expr {min($count - 1, int($quantile * $count))}]]]
    }
    puts $line
    puts $channel $line
  }
}
close $channel
