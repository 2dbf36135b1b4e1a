source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_3_pins.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# rows end at the macros' halo and at the keep-out; taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM clock leaf sites
# Each SRAM clock pin gets its leaf in the first site past the end cap of the row beside the pin,
# at the largest size that the clock tree stage may choose, so that no placement can take the site
# and no legalization can move the leaf away. A gated SRAM gets a copy of its clock gate as leaf,
# the others a buffer. The clock tree stage hangs the leaf from the tree and sizes it.
set block [ord::get_db_block]
set database [ord::get_db]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set clock_net [[$sram findITerm clk] getNet]
  set gated [string match ICG* [[[[$clock_net getFirstOutput] getInst] getMaster] getName]]
  set master [$database findMaster [lindex [dict get $sram_leaf_sizes [expr {$gated ? "ICG" : "BUF"}]] end]]
  set pin [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$sram getBBox]
  set east [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2}]

  # the row beside the pin edge, and its end cap next to the SRAM
  set row NULL
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box yMin] > $pin_y || [$row_box yMax] <= $pin_y} {
      continue
    }
    if {$east && [$row_box xMin] >= [$box xMax] && ($row eq "NULL" || [$row_box xMin] < [[$row getBBox] xMin])} {
      set row $candidate
    }
    if {!$east && [$row_box xMax] <= [$box xMin] && ($row eq "NULL" || [$row_box xMax] > [[$row getBBox] xMax])} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "no row beside the clock pin of [$sram getName]"
  }
  set row_box [$row getBBox]
  set cap_width [[$database findMaster $tap_cell] getWidth]
  if {$east} {
    set x [expr {[$row_box xMin] + $cap_width}]
  } else {
    set x [expr {[$row_box xMax] - $cap_width - [$master getWidth]}]
  }
  set leaf [odb::dbInst_create $block $master [$sram getName]_clock_leaf]
  $leaf setOrient [$row getOrient]
  $leaf setLocation $x [$row_box yMin]
  $leaf setPlacementStatus FIRM
  if {$gated} {
    set gate [[$clock_net getFirstOutput] getInst]
    foreach pin {CLK ENA SE} {
      [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output_pin GCLK
  } else {
    [$leaf findITerm A] connect $clock_net
    set output_pin Y
  }
  set leaf_net [odb::dbNet_create $block [$sram getName]_clock]
  $leaf_net setSigType CLOCK
  [$sram findITerm clk] disconnect
  [$sram findITerm clk] connect $leaf_net
  [$leaf findITerm $output_pin] connect $leaf_net
  puts [format "%s: %s site at %.3f %.3f" [$sram getName] [$master getName] [expr {$x / 1000.0}] [expr {[$row_box yMin] / 1000.0}]]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh; the M9 straps are the block's supply pins.
# pdngen cannot join M6 to M8 without straps on M7, so a sparse set of M7 straps carries the vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $mesh_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

report_stage grid
write_db $flow_dir/2_4_grid.odb
