proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# clock domain of a register: the root clock mux behind its clock pin, through gates and buffers
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[regexp {^u_(\w+)_clock_mux/} [$driver getName] -> domain]} {
      return $domain
    }
    set input [expr {[[$driver getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  error "[$inst getName]: no clock mux behind its clock pin"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain must not end on a synchronizer's first stage, whose output may be metastable in capture.
proc synchronizer_first_stage {name} {
  return [regexp {(^|/)(reset_)?meta(\[|\$|$)} [string map {\\ {}} $name]]
}

proc with_touch {object script} {
  set held [$object isDoNotTouch]
  $object setDoNotTouch 0
  uplevel 1 $script
  $object setDoNotTouch $held
}

# The lane flops and their nets are dont_touch once the lane branch is built.
proc connect_pin {inst pin net} {
  with_touch $inst {
    with_touch $net {
      [$inst findITerm $pin] connect $net
    }
  }
}

proc output_net {inst pin name} {
  global block
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    connect_pin $inst $pin $net
  }
  return $net
}

# The lane flops are dont_touch, so a chain enters and leaves each of them through a buffer beside
# it, and the resizer never has to buffer a net with a dont_touch load.
proc scan_hop {net inst name} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master $name]
  connect_pin $buffer A $net
  set hop [odb::dbNet_create $block ${name}_y]
  connect_pin $buffer Y $hop
  $buffer setLocation {*}[lmap corner {xMin yMin} {[$inst getBBox] $corner}]
  $buffer setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $buffer
  }
  return $hop
}

# lockup latch on the launching flop's clock, beside that flop
proc lockup_latch {net launch name} {
  global block latch_master
  set latch [odb::dbInst_create $block $latch_master $name]
  connect_pin $latch D $net
  connect_pin $latch CLK [[$launch findITerm CLK] getNet]
  $latch setLocation {*}[lmap corner {xMin yMin} {[$launch getBBox] $corner}]
  $latch setPlacementStatus PLACED
  if {[$launch getGroup] ne "NULL"} {
    [$launch getGroup] addInst $latch
  }
  return $latch
}

# Scan hops between clock trees, one pair of lines for each lockup latch and the flop that it feeds.
# A bound names the latch and the flop, so that it matches exactly one hop of this stitch.
proc write_hop_sdc {file hops} {
  global block
  set channel [open $file w]
  foreach hop [lsort -index 0 $hops] {
    lassign $hop latch_name flop_name
    set latch [$block findInst $latch_name]
    set flop [$block findInst $flop_name]
    set launch [clock_domain $latch]
    set capture [clock_domain $flop]
    set clock [get_clocks -quiet ${launch}_clk]
    if {[llength $clock] != 1} {
      error "$latch_name: no clock ${launch}_clk for its domain"
    }
    set period [format %.0f [get_property $clock period]]
    set from "-from \[get_pins {$latch_name/CLK}\] -to \[get_pins {$flop_name/SI}\]"
    puts $channel "# scan hop ${launch}_clk to ${capture}_clk, read only in shift, bounded to one ${launch}_clk period"
    puts $channel "set_max_delay $period -ignore_clock_latency $from"
    puts $channel "# the latch holds the bit for half a shift cycle, and the two trees are asynchronous in function"
    puts $channel "set_false_path -hold $from"
  }
  close $channel
  puts "scan hop bounds: [llength $hops] in $file"
}
