source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc $flow_dir/4_2_scan_leaves.sdc

# Cells made dont_touch before they were connected (the gate enable buffers) would be skipped, so
# they are released for the connection.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# netlist without taps and fillers
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_dir/6_final.v

# GDS
# KLayout's technology gets absolute LEF paths: relative ones would count from the DEF's folder, and
# a DEF read with a missing LEF loses its vias with only a warning.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $threshold_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_lefs [lmap macro $sram_macros {string cat $platform_dir/lef/$macro.lef}]
set channel [open $platform_dir/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_entries [join [lmap lef [concat $lef_files $sram_lefs] {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology

# Fences and placement blockages have no mask layer, and KLayout would number them freely in the GDS.
regsub {<produce-regions>true} $technology {<produce-regions>false} technology
regsub {<produce-placement-blockages>true} $technology {<produce-placement-blockages>false} technology
set channel [open $flow_dir/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
file mkdir $flow_dir/logs

# The kit has no layout for its fakeram macros, so they stay empty cells, as in the kit's own flow,
# and sign-off takes them by their LEF pins. Drawing the LEF as layout would put each signal pin
# 24 nm from the supply pin beside it, closer than M4 spacing allows, inside every SRAM.
set gds_files [lmap flavour $threshold_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) [join [lmap macro $sram_macros {string cat ^ $macro \$}] |]
exec $klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$flow_dir/6_final.def \
  -rd in_files=$gds_files -rd seal_file= -rd out_file=$flow_dir/6_final.gds -rd tech_file=$flow_dir/klayout.lyt \
  -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $flow_dir/logs/stream.log

set summary [format "%-14s gds %.1f MB" final [expr {[file size $flow_dir/6_final.gds] / 1e6}]]
puts $summary
set channel [open $report_dir/summary.txt a]
puts $channel $summary
close $channel
