source $::env(TRACE_SETTINGS)
set corner $::env(TRACE_CORNER)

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
read_spef [file rootname $::env(TRACE_DB)]_$corner.spef

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# clk arrival at a pin, midway between early and late
proc arrival {name} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no clk arrival at $name"
}

# mean register arrival under each group gate
set sinks {}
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
        dict set macro_group [plain [$inst getName]] $group
      } elseif {[string match SDFH* $master]} {
        dict lappend sinks $group [plain "[$inst getName]/CLK"]
      }
    }
  }
}
set means {}
dict for {group pins} $sinks {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  dict set means $group [expr {$total / [llength $pins]}]
  puts [format "group %d: %d registers, mean clock arrival %.1f ps" $group [llength $pins] [dict get $means $group]]
}

# hold buffer delay on the worst early path to a pin
proc hold_delay {pin {kind min}} {
  set ends [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if {![llength $ends]} {
    return [list {} 0.0]
  }
  set end [lindex $ends 0]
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
  return [list [get_property $end slack] $delay]
}

# every macro: arrival, and slack of its writes, reads and input hold
puts [join {macro group arrival offset hold hold_unbuffered write_setup write_unbuffered read_setup} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  set group [dict get $macro_group $name]
  set clock [arrival $name/clk]
  set hold 1e9
  set unbuffered 1e9
  set write 1e9
  set write_unbuffered 1e9
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$name/clk"} {
      continue
    }
    lassign [hold_delay $pin] slack delay
    if {$slack eq ""} {
      continue
    }
    set hold [expr {min($hold, $slack)}]
    set unbuffered [expr {min($unbuffered, $slack - $delay)}]
    lassign [hold_delay $pin max] slack delay
    set write [expr {min($write, $slack)}]
    set write_unbuffered [expr {min($write_unbuffered, $slack + $delay)}]
  }
  set read 1e9
  foreach pin [get_pins $name/rd_out*] {
    set read [expr {min($read, [get_property $pin slack_max])}]
  }
  puts [join [list $name $group [format %.1f $clock] [format %+.1f [expr {$clock - [dict get $means $group]}]] \
    [format %.1f $hold] [format %.1f $unbuffered] [format %.1f $write] [format %.1f $write_unbuffered] [format %.1f $read]] \t]
}
