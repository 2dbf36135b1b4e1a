set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
file mkdir $report_dir

if {[info exists ::env(CLOCK_CORNER)]} {
  source scripts/corner_session.tcl
  set corner $::env(CLOCK_CORNER)

  # pins of a forwarded clock's branch, from its port back to the first cell with more than one input
  proc branch_pins {port} {
    set names {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
      if {[llength $drivers] != 1} {
        break
      }
      set driver [lindex $drivers 0]
      set inst [$driver getInst]
      lappend names [$inst getName]/[[$driver getMTerm] getName]
      set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
      if {[llength $inputs] != 1} {
        break
      }
      lappend names [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]
      set net [[lindex $inputs 0] getNet]
    }
    return $names
  }

  # A data change is its arrival at the pin less the forwarded clock's, with the pessimism of the
  # path that both share up to the lane leaf removed (late less early arrival there), as the
  # checks do. Every change plus its slack must then give one constant, the window less the
  # uncertainty, or the figure is not taken.
  set figures {}
  set constants {}
  foreach lane {0 1 2 3} {
    set port [get_ports "tx_lclk\[$lane\]"]
    set arrival [clock_arrival [sta::get_port_pin $port] tx_lclk$lane]
    if {[llength $arrival]} {
      lappend figures lane${lane}_insertion [lindex $arrival 1]
    }
    set branch [branch_pins "tx_lclk\[$lane\]"]
    set outputs [get_ports [list "tx_d$lane\[*\]" "tx_v\[$lane\]"]]
    foreach {side name sign} {max latest -1 min earliest 1} {
      set ends [find_timing_paths -to $outputs -path_delay $side -group_path_count 9 -endpoint_path_count 1]
      set changes {}
      foreach end $ends {
        set common {}
        foreach pin [[$end path] pins] {
          if {[get_full_name $pin] in $branch} {
            set common $pin
            break
          }
        }
        if {$common eq ""} {
          puts "[get_full_name [$end pin]]: its launch clock shares no pin with the branch of tx_lclk\[$lane\]"
          continue
        }
        lassign [clock_arrival $common lane_clk] early late
        set change [expr {([$end data_arrival_time] - [$end target_clk_delay]) * 1e12 + $sign * ($late - $early)}]
        lappend changes $change
        dict lappend constants $side [expr {$change - $sign * [get_property $end slack]}]
      }
      if {[llength $changes] == 9} {
        lappend figures lane${lane}_$name [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$changes]
      }
    }
  }
  dict for {side values} $constants {
    if {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] > 0.5} {
      puts "data changes and slacks disagree at $side: [lsort -real $values]"
      set figures {}
    }
  }
  puts "lane skew figures at $corner from $database, $parasitics"
  write_figures $report_dir/lane_skew.$corner.txt $figures
  set channel [open $report_dir/lane_skew.$corner.source w]
  puts $channel "$database, $parasitics"
  close $channel
  exit 0
}

# Each corner runs in a session of its own, and this session gathers what they wrote.
foreach corner {SS FF} {
  file delete -force $report_dir/lane_skew.$corner.txt $report_dir/lane_skew.$corner.source
  if {[catch {exec env CLOCK_CORNER=$corner openroad -no_init -exit -threads 4 scripts/lane_skew.tcl \
      > $report_dir/lane_skew.$corner.log 2>@1} message]} {
    puts "session at $corner stopped: [lindex [split $message \n] end]"
  }
}

set failures 0
set rows {}
set sources {}
foreach corner {SS FF} {
  set figures {}
  if {[file exists $report_dir/lane_skew.$corner.txt]} {
    set channel [open $report_dir/lane_skew.$corner.txt]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict set figures {*}$line
      }
    }
    close $channel
    set channel [open $report_dir/lane_skew.$corner.source]
    lappend sources "$corner: [string trim [read $channel]]"
    close $channel
  }
  set insertions {}
  foreach lane {0 1 2 3} {
    set row [list $lane $corner]
    foreach name {insertion earliest latest} {
      if {![dict exists $figures lane${lane}_$name]} {
        puts "FAIL lane $lane at $corner: no $name figure in $report_dir/lane_skew.$corner.txt"
        incr failures
        lappend row ""
        continue
      }
      lappend row [dict get $figures lane${lane}_$name]
    }
    if {[lindex $row 2] ne ""} {
      lappend insertions [lindex $row 2]
    }
    lappend rows $row
  }
  if {[llength $insertions] == 4} {
    dict set spreads $corner [expr {[tcl::mathfunc::max {*}$insertions] - [tcl::mathfunc::min {*}$insertions]}]
  }
}

# tx_lclk insertion from the lane_clk pin, and the data change against the lane's tx_lclk rising
# edge at the pins, in ps; a negative change comes before the edge
set table [list [format "| %-4s | %-6s | %15s | %13s | %11s |" lane corner "insertion ps" "earliest ps" "latest ps"]]
foreach row $rows {
  lassign $row lane corner insertion earliest latest
  lappend table [format "| %-4s | %-6s | %15s | %13s | %11s |" $lane $corner \
    {*}[lmap value [list $insertion $earliest $latest] {expr {$value eq "" ? "-" : [format %.1f $value]}}]]
}
foreach corner {SS FF} {
  if {[info exists spreads] && [dict exists $spreads $corner]} {
    lappend table [format "tx_lclk spread at %s: %.1f ps" $corner [dict get $spreads $corner]]
  } else {
    puts "FAIL no tx_lclk spread at $corner"
    incr failures
  }
}
puts [join $table \n]
set channel [open $report_dir/lane_skew.txt w]
puts $channel [join $sources \n]
puts $channel [join $table \n]
close $channel
exit [expr {$failures > 0}]
