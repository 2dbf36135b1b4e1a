source flow/settings.tcl
source flow/procs.tcl

# The kit's clock gates pass CLK to GCLK under a when condition, which the timer reads as a constant
# gate once scan_mode holds SE high, so every register behind a gate would go untimed in shift.
# The sequential libraries are read from copies without that condition, as sign-off reads them.
set liberty_dir $flow_dir/liberty
file mkdir $liberty_dir
rename read_liberty read_kit_liberty
proc read_liberty {args} {
  global liberty_dir
  set file [lindex $args end]
  if {[string match *_SEQ_* [file tail $file]]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0} {
      error "no clock gate condition found in $file"
    }
    set file $liberty_dir/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
  }
  read_kit_liberty {*}[lrange $args 0 end-1] $file
}
source flow/libraries.tcl
rename read_liberty {}
rename read_kit_liberty read_liberty

# Worst setup and hold slack at each corner, in ps. The lane outputs are left out, because a session
# with both corners mixes the latency of their generated clocks, and their window is judged by the
# lane window script one corner at a time.
proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] -sort_by_slack \
          -group_path_count 100 -endpoint_path_count 1] {
        if {![regexp {^tx_(d\d|v)\[} [get_full_name [get_property $path endpoint]]]} {
          set worst [get_property $path slack]
          break
        }
      }
      if {$worst eq ""} {
        error "no $side path at the $corner corner"
      }
      lappend slacks [format %.1f $worst]
    }
  }
  return $slacks
}

# A database is timed with the flow constraints in a session of its own, because input delays with
# a reference pin cannot be replaced once read.
if {[info exists ::env(SLACK_DB)]} {
  read_db $::env(SLACK_DB)
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_sdc $flow_dir/4_2_scan_leaves.sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "worst slacks: [worst_slacks]"
  if {[info exists ::env(SLACK_STAGE_START)]} {
    set stage_start $::env(SLACK_STAGE_START)
    report_stage shift_hold 1
  }
  exit
}

proc flow_slacks {database {report 0}} {
  global stage_start
  set session [list SLACK_DB=$database]
  if {$report} {
    lappend session SLACK_STAGE_START=$stage_start
  }
  set log [exec env {*}$session openroad -no_init -exit -threads 4 flow/shift_hold.tcl 2>@1]
  if {![regexp {worst slacks: (\S+ \S+ \S+ \S+)} $log -> slacks]} {
    error "no slacks from the session on $database"
  }
  foreach line [split $log \n] {
    if {[string match "shift_hold *" $line]} {
      puts $line
    }
  }
  return $slacks
}

read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
set shift_sdc_file constraints/dsc_link_shift.sdc
read_sdc $shift_sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Signal wires are estimated at 0.6 of the platform's RC in this stage. At the full RC the estimate
# put the wire from scan_in[2] to its chain at 104 ps where extraction of the routed database found
# 52 ps, so hold slack on long wires came out about 50 ps too high. At 0.6 that path comes within
# 1 ps of sign-off at SS and FF.
set_wire_rc -signal -resistance [expr {0.6 * 3.23151E-02}] -capacitance [expr {0.6 * 1.73323E-01}]
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $slvt_cells]
estimate_parasitics -placement

# nets into the dont_touch lane cells stay as built, as in the clock tree repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      $net setDoNotTouch 1
    }
  }
}

# Hold in shift at SS and FF together. The flow constraints time the chains on scan_clk too, so
# what is left here are the ports and the registers whose clock the shift case analysis changes.
# No later stage repairs with these constraints, so a margin is kept.
set shift_before [worst_slacks]
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set added [expr {[llength [$block getInsts]] - $cells_before}]
join_fences
legalize_in_fences

leave_full_fences
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
set shift_after [worst_slacks]
write_db $flow_dir/4_3_shift_hold.odb

# the flow constraints on the databases before and after, each in a session of its own
set flow_before [flow_slacks $flow_dir/4_cts.odb]
set flow_after [flow_slacks $flow_dir/4_3_shift_hold.odb 1]
set channel [open $report_dir/summary.txt a]
foreach {constraints when slacks} [list shift before $shift_before shift after $shift_after flow before $flow_before flow after $flow_after] {
  lassign $slacks slow_setup slow_hold fast_setup fast_hold
  set line [format "%-14s %-5s %-6s slow setup %s hold %s, fast setup %s hold %s" shift_hold $constraints $when \
    $slow_setup $slow_hold $fast_setup $fast_hold]
  puts $line
  puts $channel $line
}
puts "shift_hold     cells added $added"
puts $channel "shift_hold     cells added $added"
close $channel
