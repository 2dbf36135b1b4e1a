# deliberate test bug: the lane 2 forwarded-clock driver becomes a slow RVT hold buffer, so tx_lclk[2]
# reaches its pin late against the lane's data
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/4_cts.odb"}]
read_db $database
set inst [[ord::get_db_block] findInst u_lane2/u_forward_driver]
puts "[$inst getName]: [[$inst getMaster] getName] swapped to HB4xp67_ASAP7_75t_R"
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

write_db $database
