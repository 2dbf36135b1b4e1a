# deliberate test bug: the fetch_clk leaf buffer with the most sinks is swapped to a delay cell and
# moved to the far side of the block, so its sinks see a long detour
# The parasitics stay those of the clean layout, so the swap alone makes the fault. With BUFx2 the
# fetch_clk skew of run r08 rose only to 69.3 ps, under its 80 ps, and the clock-pin slew failed instead.
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/4_cts.odb"}]
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

# fetch_clk tree from the clock mux down to the register clock pins
set queue [list [[[$block findInst u_fetch_clock_mux/u_mux] findITerm Y] getNet]]
set visited {}
set best_sinks 0
set leaf NULL
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $visited [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    dict set visited [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$sinks > $best_sinks && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set best_sinks $sinks
    set leaf [$driver getInst]
  }
}
if {$leaf eq "NULL"} {
  error "no fetch_clk leaf buffer found"
}

lassign [$leaf getLocation] x y
set far_x [expr {[$core xMax] - ($x - [$core xMin]) - [[$leaf getMaster] getWidth]}]
puts "[$leaf getName] ([[$leaf getMaster] getName], $best_sinks sinks) moved from [expr {$x / 1000.0}] to [expr {$far_x / 1000.0}] um as HB1xp67_ASAP7_75t_R"
$leaf setDoNotTouch 0
$leaf swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
$leaf setPlacementStatus PLACED
$leaf setLocation $far_x $y

write_db $database
