source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set process [dict get $corner_process $corner]
set layout $::env(HANDOFF_FROM)
set out $::env(HANDOFF_REFERENCES)

# layout, read as sign-off reads it
foreach flavor $threshold_flavors {
  dict for {group date} $lib_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    set dir [expr {$group eq "SEQ" ? $::env(SEQ_LIB_DIR) : $lib_dir}]
    read_liberty $dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.$suffix
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $layout/kochab_gmd.def
read_spef $layout/kochab_gmd_$corner.spef

# sign-off constraints
# The sign-off command's SDC procedures are sourced here and the source line skipped, so that every
# clock that the SDC asks for can be recorded. The SDC is run from the project's root, as sign-off runs it.
set sdc_file constraints/kochab_gmd_$mode.sdc
set sdc [open $sdc_file]
set text [read $sdc]
close $sdc
set procedures [regexp -all -inline -line {^\s*source\s+(\S+)\s*$} $text]
if {![llength $procedures]} {
  error "$sdc_file sources no procedures"
}
foreach {line file} $procedures {
  source $file
}
set text [regsub -all -line {^\s*source\s+\S+\s*$} $text {}]
set ::clock_tree_built 1

rename at_mean_arrival signoff_at_mean_arrival
set asked {}
proc at_mean_arrival {clock} {
  global asked
  set words [signoff_at_mean_arrival $clock]
  dict set asked $clock $words
  return $words
}
uplevel #0 $text
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# a later set_load is timed wrongly until the parasitics are read again
read_spef $layout/kochab_gmd_$corner.spef

# references as sign-off resolves them at this corner
set file [open $out w]
dict for {clock words} $asked {
  set at [lsearch $words -reference_pin]
  puts $file [join [list clock $clock [expr {$at < 0 ? "-" : [get_full_name [lindex $words $at+1]]}]] \t]
}

# port slack with the sign-off constraints
foreach row [port_slacks] {
  puts $file [join [concat slack $row] \t]
}
close $file
puts "[dict size $asked] clocks resolved in $mode at the $corner corner: [dict keys $asked]"
