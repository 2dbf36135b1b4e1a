source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_6_regions.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# port buffers
# Every input and output that switches gets a buffer of its own before placement, resets, scan_en and
# scan_mode among them. The resizer leaves out the clock ports and the lane outputs, whose nets are
# dont_touch, and the scan ports, which have no net until the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Global placement counts a placement blockage into the fixed area of every fence, which overfills
# the link strip (GPL-0301). The rows already stop at the keep-out, so its blockage is lifted for
# this step and put back after it.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Global placement spreads a fence over the bounding box of its boxes. What of that box the fence does
# not own (SRAMs, halos, the keep-out, a neighbour's strip) is covered for this step by fixed blockers
# in the fence's group, so that the fence's density counts only the area that its cells can use. The
# blockers are macros of a library written for this step, since the timing graph needs their masters
# from a LEF.
set pieces {}
foreach region [$block getRegions] {
  set boxes [lmap boundary [$region getBoundaries] {
    list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]
  }]
  set outline [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  foreach piece [subtract_boxes $outline $boxes 0] {
    lappend pieces [list "[$region getName]_blocker_[llength $pieces]" [$region getName] {*}$piece]
  }
}
set blocker_lef $flow_dir/placement_blockers.lef
set channel [open $blocker_lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach piece $pieces {
  lassign $piece name fence x1 y1 x2 y2
  puts $channel [format "MACRO %s\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE %.3f BY %.3f ;\nEND %s" \
    $name [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}] $name]
}
puts $channel "END LIBRARY"
close $channel
read_lef -library $blocker_lef
set database [ord::get_db]
set blockers {}
foreach piece $pieces {
  lassign $piece name fence x1 y1 x2 y2
  set blocker [odb::dbInst_create $block [$database findMaster $name] $name]
  $blocker setLocation $x1 $y1
  $blocker setPlacementStatus FIRM
  [$block findGroup $fence] addInst $blocker
  lappend blockers $blocker
}
puts "fence blockers: [llength $blockers]"

# scan_en reaches every SE pin from its port buffer on one net until repair builds its tree. It is kept
# out of the timing-driven net weights for this step only, because its slack would mark every register
# as critical.
set_false_path -from [get_ports scan_en]

global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

foreach blocker $blockers {
  odb::dbInst_destroy $blocker
}
join_fences
foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

report_stage global_place 1
odb::dbLib_destroy [$database findLib [file rootname [file tail $blocker_lef]]]
write_db $flow_dir/3_1_global_place.odb
