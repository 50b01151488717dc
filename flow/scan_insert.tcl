source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# the reset synchronizer and the phase counter are not scanned, because they run on clk ahead
# of the root mux and on scan_clk, and never shift with a group
set unscanned {u_reset_sync\.|u_clock_control\.}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $unscanned $name]} {
    lappend kept $name
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

puts "scan flops $swapped"
puts "plain flops [llength $kept]: [join [lsort $kept] {, }]"

write_stage scan
