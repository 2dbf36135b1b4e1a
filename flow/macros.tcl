source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# Pins lie on M4 at the west edge of every SRAM in R0. A macro in MX or R180 keeps them on
# the M4 tracks only with its origin 0.024 um off the 0.048 um pitch.
proc place_sram {inst x y orientation} {
  set x [snap $x 0.432]
  if {$orientation in {MX R180}} {
    set y [snap $y 0.048 0.024]
  } else {
    set y [snap $y 0.048]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# reorder lines: two columns with their pins facing the channel, tile row A on top
set reorder_west [ref_x [lindex $reorder_origin 0]]
set reorder_bottom [snap [ref_y [lindex $reorder_origin 1]] 0.048]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {u_line(\d)/} [$inst getName] -> line
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set y [expr {$line < 2 ? $reorder_bottom + $height + $sram_stack_gap : $reorder_bottom}]
  if {$line % 2 == 0} {
    place_sram $inst $reorder_west $y MY
  } else {
    place_sram $inst [expr {$reorder_west + $width + $reorder_channel}] $y R0
  }
}

# slice line SRAMs at the outer edge, red facing green and blue across a channel;
# slice 0 is the mirror image of slice 1 about the slice boundary
set boundary [ref_y $slice_boundary_y]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  regexp {u_slice(\d)/u_line_([rgb])/} [$inst getName] -> slice component
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set x [ref_x $slice_x]
  set stack 0
  if {$component ne "r"} {
    set x [expr {$x + $width + $line_channel}]
  }
  if {$component eq "b"} {
    set stack 1
  }
  if {$slice == 1} {
    set y [expr {$core_bottom + 0.024 + $stack * ($height + $sram_stack_gap)}]
    set orientation [expr {$component eq "r" ? "MY" : "R0"}]
  } else {
    set y [expr {$core_top - $height - $stack * ($height + $sram_stack_gap)}]
    set orientation [expr {$component eq "r" ? "R180" : "MX"}]
  }
  place_sram $inst $x $y $orientation
}

# rate buffers on either side of the slice boundary, pins east towards the link strip
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  regexp {u_slice(\d)/} [$inst getName] -> slice
  set height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
  set x [expr {[ref_x $rate_buffer_east] - $width}]
  if {$slice == 1} {
    place_sram $inst $x [expr {$boundary - $rate_buffer_gap - $height}] MY
  } else {
    place_sram $inst $x [expr {$boundary + $rate_buffer_gap}] R180
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-28s %-16s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}

report_stage macros
write_db $flow_dir/2_2_macros.odb
