source $::env(TRACE_SETTINGS)
set corner $::env(TRACE_CORNER)
set mode $::env(TRACE_MODE)

# one corner in the session
read_db $::env(TRACE_DB)
define_corners $corner
set process [dict get $corner_process $corner]
foreach flavor $threshold_flavors {
  dict for {group date} $lib_groups {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.$suffix
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TRACE_SPEF)]} {
  read_spef $::env(TRACE_SPEF)
} else {
  read_spef [file rootname $::env(TRACE_DB)]_$corner.spef
}

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# scan group of every clock sink
# the walk passes buffers, inverters and the functional clock gates below each group gate
set group_of {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_control.g_group\\\[$group\\\].u_group_gate.u_cell"]
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        dict set group_of [plain [$inst getName]] "sram$group"
      } else {
        dict set group_of [plain [$inst getName]] "group$group"
      }
    }
  }
}

proc source_of {pin} {
  global group_of
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_full_name [get_property $pin instance]]
  if {[dict exists $group_of $inst]} {
    return [dict get $group_of $inst]
  }
  return root
}

# unit of an instance: its first two levels of hierarchy
proc unit_of {name} {
  set parts [split [regsub -all {\\\.} $name {#}] .]
  set levels [lrange $parts 0 end-1]
  if {![llength $levels]} {
    return top
  }
  return [string map {# .} [join [lrange $levels 0 1] .]]
}

# hold buffers and the pins they drive
# a string of hold buffers is followed to the first cell that is no buffer
set served {}
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set pending [list [[$inst findITerm Y] getNet]]
  set ends {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {[string match hold* [$load_inst getName]]} {
        lappend pending [[$load_inst findITerm Y] getNet]
      } else {
        lappend ends [plain "[$load_inst getName]/[[$load getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  foreach end $ends {
    dict set served $end [expr {([dict exists $served $end] ? [dict get $served $end] : 0) + 1.0 / [llength $ends]}]
  }
}
puts "mode $mode, corner $corner: $buffers hold buffers drive [dict size $served] pins"

# worst early path to each pin that the buffers serve
# a pin inside the logic is followed to the endpoints of its fan-out
set out [open $::env(TRACE_OUT) w]
puts $out [join {pin endpoint kind unit launch capture buffers slack buffer_delay} \t]
foreach {pin share} $served {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports $pin]
  }
  set endpoints [get_fanout -from $object -endpoints_only -flat]
  set weight [expr {$share / max(1, [llength $endpoints])}]
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set kind [expr {[get_property $endpoint is_port] ? "port" : [regsub {\[\d+\]$} [get_property $endpoint lib_pin_name] {}]}]
    set capture [source_of $endpoint]
    set unit [expr {$kind eq "port" ? "top" : [unit_of $name]}]
    set ends [find_timing_paths -through $object -to $endpoint -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      puts $out [join [list $pin $name $kind $unit none $capture [format %.3f $weight] none 0] \t]
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set launch [source_of $start]

    # delay of the hold buffers on the path, each from the pin before it
    set delay 0.0
    set previous 0.0
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set time [get_property $point arrival]
      if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"
          && [string match hold* [get_full_name [get_property $point_pin instance]]]} {
        set delay [expr {$delay + $time - $previous}]
      }
      set previous $time
    }
    puts $out [join [list $pin $name $kind $unit $launch $capture [format %.3f $weight] \
      [format %.2f [get_property $end slack]] [format %.2f $delay]] \t]
  }
}
close $out
