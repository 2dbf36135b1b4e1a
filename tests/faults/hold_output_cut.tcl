# deliberate test bug: the first hold-repair cell loses its output net, so its chain feeds nothing
set database $::env(HOLD_DB)
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    break
  }
}
set output [$inst findITerm Y]
puts "[$inst getName]: output net [[$output getNet] getName] disconnected"
$output disconnect

write_db $database
