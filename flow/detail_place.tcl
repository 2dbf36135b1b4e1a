source flow/settings.tcl
source flow/procs.tcl
source flow/libraries.tcl

read_db $flow_dir/3_2_scan_stitch.odb
read_sdc $sdc_file
read_sdc $flow_dir/3_2_scan_stitch.sdc
source $platform_dir/setRC.tcl

# A buffer that timing-driven placement added for a fenced unit is no member of the fence, so the
# placer kept it out and left some up to 90 um from their nets (-150 ps on the first placed run).
# A cell of no fence whose every neighbour belongs to one fence joins it, and legalization moves it in.
set block [ord::get_db_block]
set joined 1
for {set pass 0} {$pass < 4 && $joined > 0} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst getGroup] ne "NULL" || ![string match CORE* $type] || $type eq "CORE_WELLTAP"} {
      continue
    }
    set fences {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set outside 1
      }
      foreach neighbour [$net getITerms] {
        set cell [$neighbour getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[$cell getGroup] eq "NULL"} {
          set outside 1
        } else {
          dict set fences [[$cell getGroup] getName] 1
        }
      }
    }
    if {!$outside && [dict size $fences] == 1} {
      [$block findGroup [lindex [dict keys $fences] 0]] addInst $inst
      incr joined
    }
  }
  puts "cells joining the fence of all their neighbours: $joined"
}

legalize_in_fences
optimize_mirroring
check_placement -verbose

report_stage detail_place 1
write_db $flow_dir/3_3_detail_place.odb
