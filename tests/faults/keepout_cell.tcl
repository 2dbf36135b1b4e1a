# deliberate test bug: the lane 3 forwarded-clock driver is placed in the middle of the PHY PLL keep-out
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set inst [$block findInst u_lane3/u_forward_driver]

set x [expr {[$die xMax] - 17500}]
set y [expr {[$die yMin] + 17280}]
$inst setDoNotTouch 0
$inst setPlacementStatus PLACED
$inst setLocation $x $y
puts "moved [$inst getName] to [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"

write_db $database
