set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/4_cts.odb"}]
set process [dict get {SS SS TT TT FF FF} $corner]

# The forwarded clocks are generated clocks, whose latency mixes corners in a session with several,
# so each corner is loaded alone.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach flavour {R L SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set ::clock_tree_built 1
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
read_sdc constraints/dsc_link_$mode.sdc
set_propagated_clock [all_clocks]

# extracted parasitics of this corner where given, else the flow's placement estimate
if {[info exists ::env(SPEF_$corner)]} {
  read_spef $::env(SPEF_$corner)
  set parasitics "SPEF [file tail $::env(SPEF_$corner)]"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# rising-edge arrivals of a clock at a pin on its network, in ps: {early late}
proc clock_arrival {pin clock} {
  set found {min {} max {}}
  foreach side {min max} {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
            dict lappend found $side [expr {[$path arrival] * 1e12}]
          }
        }
        $paths finish
      }
    }
  }
  if {![llength [dict get $found min]] || ![llength [dict get $found max]]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

proc write_figures {file figures} {
  set channel [open $file w]
  foreach {name value} $figures {
    puts $channel [format "%s %.1f" $name $value]
  }
  close $channel
}
