set platform $::env(PLATFORM_DIR)
set final $::env(SLACK_FINAL_DIR)
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set process [dict get {slow SS fast FF} $corner]

# one corner in the session
read_db $final/kochab_gmd.odb
define_corners $corner
foreach flavor {R L SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.$suffix
  }
}
foreach macro {fakeram_256x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/kochab_gmd_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $final/kochab_gmd_$corner.spef

puts "$mode $corner"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay min -format end -group_path_count 3
report_checks -path_delay max -format end -group_path_count 3
