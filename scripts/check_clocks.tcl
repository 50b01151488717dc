set platform $::env(PLATFORM_DIR)
set period [expr {1000.0 * $::env(CHECK_PERIOD_NS)}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

# routed layout at both corners
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_FINAL_DB)
read_libraries
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(CHECK_FINAL_DB)]_$corner.spef
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# registers and SRAM clock pins under each group gate
# the walk passes buffers, inverters and the functional clock gates
proc sinks_below {iterm} {
  set sinks {}
  set pending [list [$iterm getNet]]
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
      } elseif {![string match ICG* $master]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

set groups {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_control.g_group\\\[$group\\\].u_group_gate.u_cell"]
  if {$gate eq "NULL"} {
    fail "no gate for group $group"
    continue
  }
  dict set groups $group [sinks_below [$gate findITerm GCLK]]
}

# clock arrival at the registers in the functional mode
# the constraints' own measurement gives each register's latency midway between early and late,
# and leaves out the SRAMs, whose clocks run early by design
set found [::clock_arrival::sinks clk]
if {[lsort [dict keys $found]] ne {fast slow}} {
  fail "clock arrivals found at corners [dict keys $found], not slow and fast"
}
dict for {corner pins} $found {
  set by_name {}
  dict for {pin latency} $pins {
    dict set by_name [get_full_name $pin] $latency
  }
  set means {}
  dict for {group sinks} $groups {
    set arrivals {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![dict exists $by_name $name]} {
        fail "$corner group $group: no clock arrival at $name"
        continue
      }
      lappend arrivals [dict get $by_name $name]
    }
    if {[llength $arrivals] == 0} {
      fail "$corner group $group has no registers"
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend means $mean
    set skew [expr {$high - $low}]
    set line [format "%s group %d: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (at most %.1f)" \
      $corner $group [llength $arrivals] $low $high $mean $skew [expr {0.1 * $period}]]
    if {$skew > 0.1 * $period} {
      fail $line
    } else {
      pass $line
    }
  }

  # the port budgets count from one mean arrival over the registers of every group
  if {[llength $means] != 4} {
    fail "$corner insertion delay measured in [llength $means] of 4 groups"
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set line [format "%s group mean insertion delays differ by %.1f ps (at most %.1f)" $corner $spread [expr {0.05 * $period}]]
  if {$spread > 0.05 * $period} {
    fail $line
  } else {
    pass $line
  }
}

# utilization by group band
# the groups own west-to-east bands, each cut midway between its registers and the next group's.
# The stream port registers keep the groups of their units wherever they are placed, so they
# are left out of the cuts.
set port_registers {}
foreach pin [concat [get_fanout -from [get_ports {ing_valid ing_first ing_last ing_data[*] egr_ready}] -endpoints_only -flat] \
             [get_fanin -to [get_ports {ing_ready egr_valid egr_first egr_last egr_data[*]}] -startpoints_only -flat]] {
  set inst [$block findInst [get_property [get_property $pin instance] full_name]]
  if {$inst ne "NULL"} {
    dict set port_registers [$inst getName] 1
  }
}
proc band_registers {group} {
  global groups port_registers
  set insts {}
  foreach iterm [dict get $groups $group] {
    set inst [$iterm getInst]
    if {![dict exists $port_registers [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}
set core [$block getCoreArea]
set edges [list [$core xMin]]
for {set group 0} {$group < 3} {incr group} {
  set east [tcl::mathfunc::max {*}[lmap inst [band_registers $group] {[$inst getBBox] xMax}]]
  set west [tcl::mathfunc::min {*}[lmap inst [band_registers [expr {$group + 1}]] {[$inst getBBox] xMin}]]
  lappend edges [expr {($east + $west) / 2}]
}
lappend edges [$core xMax]
set cell_area [lrepeat 4 0.0]
set macro_area [lrepeat 4 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set band 0} {$band < 4} {incr band} {
    set overlap [expr {min([$box xMax], [lindex $edges [expr {$band + 1}]]) - max([$box xMin], [lindex $edges $band])}]
    if {$overlap > 0} {
      set area [expr {double($overlap) * [$box getDY] / $micron / $micron}]
      if {[$master isBlock]} {
        lset macro_area $band [expr {[lindex $macro_area $band] + $area}]
      } else {
        lset cell_area $band [expr {[lindex $cell_area $band] + $area}]
      }
    }
  }
}
set core_height [expr {[$core dy] / $micron}]
set densities {}
for {set band 0} {$band < 4} {incr band} {
  set width [expr {([lindex $edges [expr {$band + 1}]] - [lindex $edges $band]) / $micron}]
  set free [expr {$width * $core_height - [lindex $macro_area $band]}]
  set utilization [expr {100.0 * ([lindex $cell_area $band] + [lindex $macro_area $band]) / ($width * $core_height)}]
  set density [expr {100.0 * [lindex $cell_area $band] / $free}]
  lappend densities $density
  puts [format "group %d band %.1f um wide: utilization %.1f%%, cell density outside the macros %.1f%%" $band $width $utilization $density]
}
# the placer packs to 60%, and the tree and repair may add 10 points
foreach density $densities band {0 1 2 3} {
  set line [format "group %d band cell density %.1f%% (at most 70%%)" $band $density]
  if {$density > 70.0} {
    fail $line
  } else {
    pass $line
  }
}

if {$failures} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
