set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threshold_flavours {R L SL}
set sram_macros {fakeram_256x128 fakeram7_256x32 fakeram_256x64}

set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

# The fast RVT XOR views lack some arcs of the slow ones, and the typical SRAM views serve both corners.
suppress_message STA 1111
suppress_message STA 1140

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $threshold_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_macros {
  read_lef $platform_dir/lef/$macro.lef
}

# slow corner for setup, fast corner for hold; the SRAMs have a typical view only
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour $threshold_flavours {
    set vt ${flavour}VT
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $sram_macros {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}
