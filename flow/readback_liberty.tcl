# the model is read ahead of the kit, whose known messages are suppressed afterwards
read_liberty $::env(READBACK_LIBERTY)
source [file join [file dirname [info script]] readback_netlist.tcl]

proc members {port} {
  set names {}
  if {[$port is_bus]} {
    set iterator [$port member_iterator]
    while {[$iterator has_next]} {
      lappend names [get_name [$iterator next]]
    }
    $iterator finish
  }
  return $names
}

# netlist ports
set ports {}
set iterator [[[sta::top_instance] cell] port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  dict set ports [get_name $port] [list [get_property $port direction] [members $port]]
}
$iterator finish

# model pins
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "[file tail $::env(READBACK_LIBERTY)] holds [llength $cells] cells named $design"
}
set cell [lindex $cells 0]
set pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  dict set pins [get_name $port] [list [get_property $port direction] [members $port]]
}
$iterator finish

set faults {}
set supplies {VDD power VSS ground}
dict for {name port} $ports {
  if {![dict exists $pins $name]} {
    lappend faults "port $name of the netlist has no pin in the model"
    continue
  }
  lassign $port direction bits
  lassign [dict get $pins $name] pin_direction pin_bits
  if {[dict exists $supplies $name]} {
    set direction [dict get $supplies $name]
  }
  if {$pin_direction ne $direction} {
    lappend faults "$name is $direction in the netlist and $pin_direction in the model"
  }
  if {$pin_bits ne $bits} {
    lappend faults "$name has bits [lindex $bits 0] to [lindex $bits end] in the netlist and\
      [lindex $pin_bits 0] to [lindex $pin_bits end] in the model"
  }
}
dict for {name pin} $pins {
  if {![dict exists $ports $name]} {
    lappend faults "pin $name of the model is no port of the netlist"
  }
}

# arcs
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [$arc_set to]
  if {$from ne "NULL" && $to ne "NULL"} {
    dict lappend arcs [get_name $to] "[$arc_set role] [get_name $from]"
  }
}

# the arcs that the functional constraints give: scan_en and scan_mode are held constant and
# scan_in is a false path, so they need none, rst_n has no hold check, and scan_phase is launched
# by the phase counter on scan_clk
set checked 0
dict for {name port} $ports {
  lassign $port direction bits
  if {[dict exists $supplies $name]} {
    continue
  }
  foreach bit [expr {[llength $bits] ? $bits : [list $name]}] {
    if {$name in {clk scan_clk}} {
      set needed [list "period $name" "width $name"]
    } elseif {$name in {scan_en scan_mode scan_in}} {
      set needed {}
    } elseif {$direction eq "input"} {
      set needed [expr {$name eq "rst_n" ? {{setup clk}} : {{setup clk} {hold clk}}}]
    } elseif {$name eq "scan_phase"} {
      set needed {{Reg Clk to Q scan_clk}}
    } else {
      set needed {{Reg Clk to Q clk}}
    }
    set found [expr {[dict exists $arcs $bit] ? [dict get $arcs $bit] : {}}]
    foreach arc $needed {
      if {$arc ni $found} {
        lappend faults "$bit has no $arc arc"
      }
      incr checked
    }
  }
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  error "the model does not match the netlist"
}
puts "model and netlist agree: [dict size $pins] pins and buses, $checked arcs found"
