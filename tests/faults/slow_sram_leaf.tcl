# deliberate test bug: the clock leaf of slice 0's rate buffer becomes the weakest RVT buffer, so the
# SRAM clock pin arrives after the registers that launch into it
set database $::env(CLOCK_DB)
read_db $database
set inst [[ord::get_db_block] findInst u_slice0/u_rate_buffer/u_ram_clock_leaf]
puts "[$inst getName]: [[$inst getMaster] getName] swapped to BUFx2_ASAP7_75t_R"
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

write_db $database
