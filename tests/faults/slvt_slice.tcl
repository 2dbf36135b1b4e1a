# deliberate test bug: every logic cell of slice 0 is swapped to its SLVT twin
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/3_place.odb"}]
read_db $database
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match u_slice0/* [$inst getName]] || [$master getType] ne "CORE"} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]]
  if {$twin ne "NULL" && $twin ne $master} {
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    incr swapped
  }
}
puts "$swapped slice 0 cells swapped to SLVT"

write_db $database
