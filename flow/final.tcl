source [file join [file dirname [info script]] settings.tcl]

read_stage $::env(FINAL_FROM)
set final $::env(FINAL_DIR)
file mkdir $final

# fill
filler_placement $fill_masters
global_connect
check_placement
check_spare_cells final

# layout faults
# every supply pin on its rail, every net of two or more pins routed, and no router violation left
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} {
    lappend floating "grid of $net"
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
set markers 0
foreach report {route_drc eco_drc} {
  if {[file exists $build/reports/$report.rpt]} {
    incr markers [llength [regexp -all -inline {violation type} [read [open $build/reports/$report.rpt]]]]
  }
}
if {[llength $floating] || [llength $unrouted] || $markers} {
  error "[llength $floating] unconnected supply pins ([lrange $floating 0 9]), [llength $unrouted] unrouted nets\
    ([lrange $unrouted 0 9]), $markers router violations"
}

# database and netlist
write_db $final/kochab_gmd.odb
write_def $final/kochab_gmd.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final/kochab_gmd.v
write_abstract_lef -bloat_occupied_layers $final/kochab_gmd.lef

# parasitics
# both corners get the same extraction, because the kit has one set of rules
extract_def $final/kochab_gmd.def $build/final_extracted.spef
foreach corner [dict keys $corner_process] {
  file copy -force $build/final_extracted.spef $final/kochab_gmd_$corner.spef
}
