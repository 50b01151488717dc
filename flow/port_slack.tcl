# {group check slack} of the worst path through each port group, in ps, or "none" where no path is constrained
proc port_slacks {} {
  set rows {}
  foreach group {ing egr scan} {
    set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
    set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
    foreach {check side} {setup max hold min} {
      set worst none
      foreach {key ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} {
          continue
        }
        foreach end [find_timing_paths $key $ports -path_delay $side -group_path_count 1] {
          set slack [get_property $end slack]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      lappend rows [list $group $check $worst]
    }
  }
  return $rows
}
