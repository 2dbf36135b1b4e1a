proc is_hold_cell {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc input_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  return [list pin $driver]
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    lappend ::problems "[$inst getName] ([[$inst getMaster] getName]) has no clock net"
    return {}
  }
  return [[$clock getNet] getName]
}

# The chain predecessor is found by walking the SI net back through buffers and inverters, hold
# cells among them, to the flop, latch or port that drives it.
proc scan_hop {iterm} {
  set flop [$iterm getInst]
  set leaf [clock_net $flop]
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    lassign [input_driver $net] kind driver
    if {$kind eq "port"} {
      if {[string match scan_in* $driver]} {
        return scan_hop_between_leaves
      }
      break
    }
    if {$kind ne "pin"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    if {[string match DLL* $master]} {
      return scan_hop_between_leaves
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      set predecessor [clock_net $inst]
      return [expr {$predecessor eq $leaf ? "scan_hop_within_leaf" : "scan_hop_between_leaves"}]
    }
    break
  }
  lappend ::problems "scan input [$flop getName]/SI has no flop, lockup latch or scan_in port behind it"
  return unknown
}

# endpoint class of an input pin, recorded under the endpoint's name
proc endpoint {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set name "[$inst getName]/$pin"
  if {[$master isBlock]} {
    return [list $name sram_input]
  }
  if {[$master findMTerm CLK] eq "NULL"} {
    return {}
  }
  clock_net $inst
  set cell [$master getName]
  switch -regexp -- $cell {
    {^ICG} {
      set class [expr {$pin in {ENA SE} ? "clock_gate" : "other"}]
      set kind "clock gate $pin pin"
    }
    {^DLL} {
      set class [expr {$pin eq "D" ? "lockup_latch" : "other"}]
      set kind "latch $pin pin"
    }
    {^(SDF|DFF)} {
      switch $pin {
        D {set class register_d}
        SI {set class [scan_hop $iterm]}
        default {set class other}
      }
      set kind "flop $pin pin"
    }
    default {
      lappend ::problems "$name: clocked cell $cell of no known kind"
      set class unknown
    }
  }
  if {$class eq "other"} {
    dict set ::described $name $kind
  }
  return [list $name $class]
}

# Endpoints behind a net, through hold cells and any other logic, as a dict of endpoint and class.
# Hold repair also buffers gate inputs on the way to a flop, so the cone is followed to its ends.
proc cone {net} {
  global cones
  set key [$net getName]
  if {[info exists cones($key)]} {
    if {$cones($key) eq "busy"} {
      lappend ::problems "loop through net $key"
      return {}
    }
    return $cones($key)
  }
  set cones($key) busy
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set found [$bterm getName] other
      dict set ::described [$bterm getName] "output port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set end [endpoint $iterm]
    if {[llength $end]} {
      dict set found {*}$end
      continue
    }
    set inst [$iterm getInst]
    set outputs 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [dict merge $found [cone [$output getNet]]]
        incr outputs
      }
    }
    if {!$outputs} {
      lappend ::problems "[$inst getName] ([[$inst getMaster] getName]) drives nothing"
    }
  }
  set cones($key) $found
  return $found
}

# endpoints behind one hold-repair cell, or none with the reason among the problems
proc hold_endpoints {inst} {
  set name [$inst getName]
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend ::problems "$name has no output net"
    return {}
  }
  set net [$output getNet]
  if {![llength [$net getBTerms]] && [llength [$net getITerms]] < 2} {
    lappend ::problems "$name output net [$net getName] has no load"
    return {}
  }
  set ends [cone $net]
  if {![dict size $ends]} {
    lappend ::problems "$name reaches no endpoint"
  }
  return $ends
}
