set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flow/reports"}]
file mkdir $report_dir

# The offset is judged on extracted wires only, so a corner without its SPEF stops here.
foreach corner {SS FF} {
  if {![info exists ::env(SPEF_$corner)]} {
    puts "FAIL no extracted parasitics at $corner: SPEF_$corner is not set"
    exit 1
  }
  if {![file exists $::env(SPEF_$corner)]} {
    puts "FAIL no extracted parasitics at $corner: $::env(SPEF_$corner) does not exist"
    exit 1
  }
}

if {[info exists ::env(CLOCK_CORNER)]} {
  source scripts/corner_session.tcl
  set corner $::env(CLOCK_CORNER)

  proc net_of {pin} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      error "[get_full_name $pin] has no net"
    }
    return $net
  }

  # leaf cell driving a clock net, and the net on that cell's clock input
  proc leaf_of {net} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "clock net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    if {$input eq ""} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name==A"]
    }
    if {$input eq ""} {
      error "clock leaf [get_full_name $cell] has neither CLK nor A"
    }
    return [list [get_full_name $cell] [get_full_name [net_of $input]]]
  }

  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]
    }
  }
  set channel [open $report_dir/sram_clock.$corner.txt w]
  foreach name $srams {
    set sram [get_cells $name]
    set clock_pin [get_pins $name/clk]
    lassign [leaf_of [net_of $clock_pin]] sram_leaf sram_parent
    set sram_arrival [lindex [clock_arrival $clock_pin core_clk] 1]
    if {$sram_arrival eq ""} {
      error "$name/clk has no core_clk arrival"
    }

    # registers on core_clk that launch into the SRAM inputs
    set inputs {}
    foreach pin [get_pins -of_objects $sram -filter "direction==input"] {
      if {![get_property $pin is_register_clock]} {
        lappend inputs $pin
      }
    }
    set launches {}
    set left_out {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[sta::Pin_is_top_level_port $start]} {
        dict incr left_out port
      } elseif {![get_property $start is_register_clock] ||
          "core_clk" ni [lmap clock [get_property $start clocks] {get_name $clock}]} {
        dict incr left_out "not on core_clk"
      } elseif {[string match fakeram* [get_property [get_cells -of_objects $start] ref_name]]} {
        dict incr left_out SRAM
      } else {
        lappend launches $start
      }
    }
    if {![llength $launches]} {
      error "$name has no register on core_clk launching into it"
    }

    # Both sides take the late arrival with the same derate, so the common clock path cancels in
    # the offset and only the divergent branches count.
    set earliest {}
    set leaves {}
    foreach pin $launches {
      set arrival [lindex [clock_arrival $pin core_clk] 1]
      if {$arrival eq ""} {
        error "[get_full_name $pin] has no core_clk arrival"
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
      }
      set leaf [get_full_name [net_of $pin]]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [lindex [leaf_of [net_of $pin]] 1]
      }
    }
    set parents [lsort -unique [dict values $leaves]]
    puts $channel [list $name [format %.1f $sram_arrival] [format %.1f [lindex $earliest 0]] \
      [format %.1f [expr {$sram_arrival - [lindex $earliest 0]}]] [llength $launches] [dict size $leaves] \
      [lindex $earliest 1] $sram_leaf $sram_parent $parents $left_out]
  }
  close $channel
  puts "SRAM clock offsets at $corner of [llength $srams] SRAMs from $database, $parasitics"
  exit 0
}

# SS and FF side by side, one session each, and this session judges what they wrote
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/4_cts.odb"}]
set sessions {}
foreach corner {SS FF} {
  file delete -force $report_dir/sram_clock.$corner.txt
  dict set sessions $corner [open "|env CLOCK_CORNER=$corner CLOCK_MODE=func openroad -no_init -exit -threads 4 \
    scripts/sram_clock.tcl > $report_dir/sram_clock.$corner.log 2>@1" w]
}
set failures 0
dict for {corner session} $sessions {
  if {[catch {close $session}]} {
    puts "FAIL session at $corner stopped, see $report_dir/sram_clock.$corner.log"
    incr failures
  }
}

set figures {}
foreach corner {SS FF} {
  if {![file exists $report_dir/sram_clock.$corner.txt]} {
    puts "FAIL no figures at $corner in $report_dir/sram_clock.$corner.txt"
    exit 1
  }
  set channel [open $report_dir/sram_clock.$corner.txt]
  foreach line [split [string trim [read $channel]] \n] {
    dict set figures [lindex $line 0] $corner [lrange $line 1 end]
  }
  close $channel
}
if {[dict size $figures] != 12} {
  puts "FAIL [dict size $figures] SRAMs found, 12 expected"
  incr failures
}

# table, and the judgement at FF only
set rows {}
set values {}
set offsets {SS {} FF {}}
foreach name [lsort [dict keys $figures]] {
  set row [list $name]
  foreach corner {SS FF} {
    if {![dict exists $figures $name $corner]} {
      puts "FAIL $name has no figures at $corner"
      incr failures
      lappend row - - -
      continue
    }
    lassign [dict get $figures $name $corner] sram launch offset registers leaves earliest sram_leaf sram_parent parents
    lappend row $sram $launch $offset
    dict lappend offsets $corner $offset
    lappend values ${name}_${corner}_sram_arrival $sram ${name}_${corner}_launch_arrival $launch ${name}_${corner}_offset $offset
  }
  lappend row $registers $leaves [llength $parents]
  lappend values ${name}_launch_registers $registers ${name}_launch_leaves $leaves ${name}_launch_parents [llength $parents]
  set result ok
  if {[dict exists $figures $name FF]} {
    set offset [lindex [dict get $figures $name FF] 2]
    if {$offset > 0} {
      set result FAIL
      puts "FAIL $name clock pin arrives $offset ps after its earliest launching register at FF"
      incr failures
    }
  }
  lappend row $result
  lappend rows $row
}
foreach corner {SS FF} {
  if {[llength [dict get $offsets $corner]]} {
    lappend values sram_offset_${corner}_max [tcl::mathfunc::max {*}[dict get $offsets $corner]]
  }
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
set widths {32 7 8 7 7 8 7 9 6 7 6}
set headings {SRAM "SS sram" "SS first" "SS off" "FF sram" "FF first" "FF off" registers leaves parents result}
table stdout $widths $headings $rows

set channel [open $report_dir/sram_clock.rst w]
puts $channel "SRAM clock against its launching registers\n==========================================\n"
puts $channel "Database $database, extracted parasitics [file tail $::env(SPEF_SS)] and [file tail $::env(SPEF_FF)],\
  func mode with the derate of the constraints. Late rising core_clk arrivals in ps at the SRAM clock pin (sram)\
  and at the earliest register that launches into its inputs (first), and the offset sram minus first.\
  Registers, leaves and parents count the launching registers, their clock nets and the nets that drive\
  those leaf cells. The offset must not be above 0 at FF.\n"
table $channel $widths $headings $rows
foreach name [lsort [dict keys $figures]] {
  if {![dict exists $figures $name FF]} {
    continue
  }
  lassign [dict get $figures $name FF] sram launch offset registers leaves earliest sram_leaf sram_parent parents left_out
  puts $channel "\n$name\n[string repeat - [string length $name]]\n"
  puts $channel "- SRAM clock leaf $sram_leaf on parent net $sram_parent"
  puts $channel "- earliest launching register at FF $earliest"
  puts $channel "- parent nets of the launching leaves: [join $parents {, }]"
  if {[dict size $left_out]} {
    puts $channel "- start points left out: [join [lmap {kind count} $left_out {list "$count $kind"}] {, }]"
  }
}
close $channel

set channel [open $report_dir/sram_clock.txt w]
foreach {name value} $values {
  puts $channel "$name $value"
}
close $channel
puts "[expr {$failures ? "FAIL" : "PASS"}] SRAM clock offsets at FF"
exit [expr {$failures > 0}]
