source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/4_2_clock_tree.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [concat $dont_use_cells $slvt_cells]
estimate_parasitics -placement

# The resizer cannot buffer a net in front of a dont_touch load (RSZ-3006), and the clock mux
# selects reach the dont_touch lane branch, so nets into dont_touch cells are left as they are.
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

# the split slice gates load their enables about 200 times
repair_design

# Setup and hold at SS and FF together, with the port budgets against the built trees. The hold
# margin covers the spread between this estimate and extracted wires. The lane stages and their
# pins are dont_touch, and their window is judged by the lane window script one corner at a time.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 20
join_fences
legalize_in_fences

# About 20 of the 7,000 hold buffers stay pushed out of a full fence after every legalization
# round. They leave the fence where they stand, a site or two from its edge.
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  set group [$block findGroup [$region getName]]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach boundary $boxes {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
      puts "[$inst getName] leaves fence [$region getName]"
    }
  }
}
optimize_mirroring
check_placement -verbose

report_stage cts_repair 1
report_worst_slack -min -digits 1
write_db $flow_dir/4_cts.odb
