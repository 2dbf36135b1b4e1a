source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_2_macros.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]

# track offset and pitch across each pin layer, and its pin width
array set track {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
array set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

proc place_edge_pin {name edge layer position} {
  global track pin_width pin_depth die_width die_height
  set position [snap $position [lindex $track($layer) 1] [lindex $track($layer) 0]]
  switch $edge {
    west  {set location [list [expr {$pin_depth / 2}] $position]}
    east  {set location [list [expr {$die_width - $pin_depth / 2}] $position]}
    south {set location [list $position [expr {$pin_depth / 2}]]}
    north {set location [list $position [expr {$die_height - $pin_depth / 2}]]}
  }
  if {$edge in {west east}} {
    set size [list $pin_depth $pin_width($layer)]
  } else {
    set size [list $pin_width($layer) $pin_depth]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# west: AXI4-Stream centred on core_clk at mid-edge, fetch side above it
set data [port_names {s_axis_tdata[*]}]
set above [concat [lreverse [lrange $data 64 127]] s_axis_tvalid s_axis_tlast s_axis_tuser fetch_rst_n fetch_clk]
set below [concat core_rst_n s_axis_tready [lreverse [lrange $data 0 63]]]
place_edge_pin core_clk west M6 [expr {$die_height / 2}]
set index 0
foreach name [lreverse $above] {
  incr index
  place_edge_pin $name west [expr {$name eq "fetch_clk" ? "M6" : "M4"}] [expr {$die_height / 2 + $index * $west_pitch}]
}
set index 0
foreach name $below {
  incr index
  place_edge_pin $name west M4 [expr {$die_height / 2 - $index * $west_pitch}]
}

# west, south end: scan
set scan_pins [list scan_clk scan_mode scan_en]
foreach chain [lsort -integer [lmap name [port_names {scan_in[*]}] {regsub {.*\[(\d+)\]} $name {\1}}]] {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set index 0
foreach name $scan_pins {
  place_edge_pin $name west [expr {$name eq "scan_clk" ? "M6" : "M4"}] [expr {$scan_pin_start + $index * $west_pitch}]
  incr index
}

# north: register ring above the reorder channel
set ring_pins [concat ring_clk ring_rst_n ring_in_valid [port_names {ring_in_data[*]}] ring_out_valid [port_names {ring_out_data[*]}]]
set ring_centre [ref_x 48.0]
set index 0
foreach name $ring_pins {
  set x [expr {$ring_centre + ($index - ([llength $ring_pins] - 1) / 2.0) * $north_pitch}]
  place_edge_pin $name north [expr {$name eq "ring_clk" ? "M7" : "M5"}] $x
  incr index
}

# south: lane clock and reset just west of the keep-out
set keepout_west [expr {$die_width - $keepout_size}]
place_edge_pin lane_clk south M7 [expr {$keepout_west - 2.0}]
place_edge_pin lane_rst_n south M5 [expr {$keepout_west - 2.0 - $north_pitch}]

# east: four lanes in PHY order, lane 0 to the north, each forwarded clock in the middle of its group
lassign $east_lane_span lane_bottom lane_top
set lanes [lsort -integer [lmap name [port_names {tx_lclk[*]}] {regsub {.*\[(\d+)\]} $name {\1}}]]
set group_height [expr {($lane_top - $lane_bottom) / [llength $lanes]}]
foreach lane $lanes {
  set data [lreverse [port_names "tx_d${lane}\[*\]"]]
  set half [expr {[llength $data] / 2}]
  set group [concat "tx_rdy\[$lane\]" [lrange $data 0 [expr {$half - 1}]] "tx_lclk\[$lane\]" [lrange $data $half end] "tx_v\[$lane\]"]
  set centre [expr {$lane_top - ($lane + 0.5) * $group_height}]
  set middle [expr {([llength $group] - 1) / 2.0}]
  set index 0
  foreach name $group {
    set layer [expr {[string match tx_lclk* $name] ? "M6" : "M4"}]
    place_edge_pin $name east $layer [expr {$centre + ($middle - $index) * $east_pitch}]
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

report_stage pins
write_db $flow_dir/2_3_pins.odb
