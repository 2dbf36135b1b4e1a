source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/2_4_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# every DFFHQN becomes the SDFH of its drive and threshold, shift enable on scan_en;
# SDFH has QN only, as DFFHQN does, so the function is unchanged and the chains invert.
# The masters differ in pins, so each flop is made anew under its own name.
set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

set plain [lmap inst [$block getInsts] {
  expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain] > 0} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

report_stage scan_swap
write_db $flow_dir/2_5_scan_swap.odb
