source flow/settings.tcl
source flow/procs.tcl

# One corner a session: with several loaded, every timing view would get the slow corner's
# clock-to-output.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set process [dict get {slow SS typical TT fast FF} $corner]
set view_dir $flow_dir/views
file mkdir $view_dir

# libraries of that corner; the SRAMs have a typical view only
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavours {R L SL}
set sram_macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set_thread_count 4
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform_dir/lef/$macro.lef
}
foreach flavour $threshold_flavours {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
foreach macro $sram_macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $flow_dir/6_final.odb
set design [[ord::get_db_block] getName]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# Functional constraints without the input driver: write_timing_model would count the driving
# cell into every arc, and the integrating level drives the ports itself.
set channel [open constraints/${design}_func.sdc]
set constraints [read $channel]
close $channel
set channel [open $view_dir/${design}_model.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell}] \n]
close $channel
set ::clock_tree_built 1
read_sdc $view_dir/${design}_model.sdc
set_propagated_clock [all_clocks]

# timing model; the clock ports' source latency is the integrator's
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The abstract is the same at every corner. Its obstructions follow the drawn shapes, and the
# keep-out obstructions of the floorplan cover the PLL corner whole on M1 to M7.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 1 $view_dir/$design.lef
}
puts [format "%-14s %s spef, lib%s" views $corner [expr {$corner eq "slow" ? ", lef" : ""}]]
