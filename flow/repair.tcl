source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/3_3_detail_place.odb
read_sdc $sdc_file
read_sdc $flow_dir/3_2_scan_stitch.sdc
source $platform_dir/setRC.tcl

# Repair adds no SLVT cell, so SLVT is left for the lane clock branch and the clock trees.
set_dont_use [concat $dont_use_cells $slvt_cells]

# slew, capacitance and fanout, the scan_en tree among them
estimate_parasitics -placement
repair_design

# SLVT cells with setup slack to spare move to LVT of the same footprint, in rounds from the largest
# slack down, because the slack of a path falls with every cell swapped on it.
set block [ord::get_db_block]
set database [ord::get_db]
foreach threshold $vt_swap_slacks {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
      continue
    }
    set worst {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$iterm getName]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
    set lvt [$database findMaster [string range $name 0 end-2]L]
    if {$worst ne "" && $worst > $threshold && $lvt ne "NULL"} {
      $inst swapMaster $lvt
      incr swapped
    }
  }
  puts "vt swap above $threshold ps: $swapped cells to LVT"

  # swapMaster leaves the old delays in the timing graph until the parasitics are estimated again
  estimate_parasitics -placement
}

# setup at SS with FF loaded beside it; hold waits for the clock trees
repair_timing -setup -repair_tns 100
join_fences
legalize_in_fences
optimize_mirroring
check_placement -verbose

report_stage repair 1
write_db $flow_dir/3_place.odb
