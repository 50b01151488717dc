source $::env(TRACE_SETTINGS)
set corner $::env(TRACE_CORNER)
set shown [expr {[info exists ::env(TRACE_SHOWN)] ? $::env(TRACE_SHOWN) : 8}]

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

proc pin_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# clk arrival at a pin, midway between early and late, as the sign-off measure takes it
proc arrival {name} {
  with_output_to_variable text {report_arrival -digits 3 [get_pins $name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return {}
}

# every sink under a group gate, with the clock cells between gate and sink
proc walk {iterm path} {
  set found {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend found {*}[walk [$inst findITerm Y] [concat $path [list $inst]]]
    } elseif {[string match ICG* $master] && [[$load getMTerm] getName] eq "CLK"} {
      lappend found {*}[walk [$inst findITerm GCLK] [concat $path [list $inst]]]
    } elseif {![string match ICG* $master]} {
      lappend found [list $load $path]
    }
  }
  return $found
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match ICG* $master]} {
    return "gate [string map {\\ {}} $name]"
  }
  foreach prefix {port_clock macro_clock} {
    if {[string match $prefix* $name]} {
      return $prefix
    }
  }
  return tree
}

# sinks by group
set rows {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_clock_control.g_group\\\[$group\\\].u_group_gate.u_cell"]
  foreach entry [walk [$gate findITerm GCLK] {}] {
    lassign $entry iterm path
    set name [pin_name $iterm]
    set time [arrival $name]
    if {$time eq ""} {
      continue
    }
    set macro [[[$iterm getInst] getMaster] isBlock]
    lappend rows [list $group $time $macro $name $path]
  }
}

# group figures, registers and SRAM clock pins apart
proc select_times {group macro} {
  set times {}
  foreach row $::rows {
    if {[lindex $row 0] == $group && [lindex $row 2] == $macro} {
      lappend times [lindex $row 1]
    }
  }
  return $times
}

puts "corner $corner, clock clk"
puts [format "%-6s %-9s %6s %9s %9s %9s %7s" group sinks count earliest latest mean spread]
for {set group 0} {$group < 4} {incr group} {
  foreach macro {0 1} label {registers SRAMs} {
    set times [select_times $group $macro]
    if {![llength $times]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-6d %-9s %6d %9.1f %9.1f %9.1f %7.1f" $group $label [llength $times] $low $high \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
  }
}

# the widest group
set widest -1
set widest_skew 0
for {set group 0} {$group < 4} {incr group} {
  set times [select_times $group 0]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$skew > $widest_skew} {
    set widest $group
    set widest_skew $skew
  }
}
set registers {}
foreach row $rows {
  if {[lindex $row 0] == $widest && ![lindex $row 2]} {
    lappend registers $row
  }
}
set registers [lsort -real -index 1 $registers]
puts "\ngroup $widest sets the largest register skew, [format %.1f $widest_skew] ps"

# earliest and latest sinks with their branches
proc show_path {row} {
  lassign $row group time macro name path
  puts [format "%8.1f  %s" $time $name]
  foreach inst $path {
    set cell [string map {\\ {}} [$inst getName]]
    set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    puts [format "            %8.1f  %-14s %-28s %s" [arrival $cell/$out] [kind $inst] [[$inst getMaster] getName] $cell]
  }
}
puts "\nearliest registers"
foreach row [lrange $registers 0 [expr {$shown - 1}]] {
  show_path $row
}
puts "\nlatest registers"
foreach row [lrange $registers end-[expr {$shown - 1}] end] {
  show_path $row
}

# the group by branch
# each sink is filed by the kind of cell that drives its leaf net, by the first branch under the
# group gate and by the functional gate above it
foreach {title key} {
  "leaf driver" {kind [lindex $path end]}
  "functional gate" {expr {[llength [set gates [lsearch -all -inline [lmap inst $path {kind $inst}] gate*]]] ? [lindex $gates 0] : "none"}}
  "first branch" {string map {\\ {}} [[lindex $path 0] getName]}
} {
  set groups {}
  foreach row $registers {
    set path [lindex $row 4]
    dict lappend groups [eval $key] [lindex $row 1]
  }
  puts "\ngroup $widest registers by $title"
  puts [format "%-64s %6s %9s %9s %9s" $title count earliest latest mean]
  foreach {label times} [lsort -stride 2 -index 0 $groups] {
    puts [format "%-64s %6d %9.1f %9.1f %9.1f" $label [llength $times] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
}

# leaf nets in the group, latest first
set leaves {}
foreach row $registers {
  set driver [lindex $row 4 end]
  dict lappend leaves [string map {\\ {}} [$driver getName]] [lindex $row 1]
}
set ranked [lsort -real -decreasing -index 1 [lmap {name times} $leaves {list $name [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [llength $times]}]]
puts "\ngroup $widest leaf drivers, latest first"
puts [format "%-64s %6s %9s %9s" driver sinks earliest latest]
foreach entry [concat [lrange $ranked 0 [expr {$shown - 1}]] [list {...}] [lrange $ranked end-[expr {$shown - 1}] end]] {
  if {$entry eq "..."} {
    puts ...
    continue
  }
  lassign $entry name high low count
  puts [format "%-64s %6d %9.1f %9.1f" $name $count $low $high]
}

# SRAM clock pins with their branches
puts "\nSRAM clock pins, latest first"
set macros {}
foreach row $rows {
  if {[lindex $row 2]} {
    lappend macros $row
  }
}
foreach row [lsort -real -decreasing -index 1 $macros] {
  puts "group [lindex $row 0]"
  show_path $row
}
