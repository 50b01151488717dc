set folder [lindex $argv 0]
set margin [lindex $argv 1]
set allowance [lindex $argv 2]
set macro_allowance [lindex $argv 3]

# margin at an endpoint, with the allowance for its kind
proc end_margin {capture} {
  global margin allowance macro_allowance
  return [expr {$margin + ([string match sram* $capture] ? $macro_allowance : $allowance)}]
}
set modes {func capture shift}
set corners {slow fast}

# rows of every session, keyed by served pin and endpoint
# a buffer serves a mode where its endpoint would miss hold without the hold buffers on its path
set rows {}
set need {}
set lowest {}
foreach mode $modes {
  foreach corner $corners {
    set in [open $folder/hold_${mode}_${corner}.tsv]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line \t] pin endpoint kind unit launch capture weight slack delay
      set key [list $pin $endpoint]
      if {![dict exists $rows $key]} {
        dict set rows $key [list $kind $unit $launch $capture $weight]
      }
      if {$slack ne "none" && $slack - $delay < [end_margin $capture]} {
        dict set need $key $mode 1
      }
      set unbuffered [expr {$slack eq "none" ? 1e9 : $slack - $delay}]
      if {![dict exists $lowest $key] || $unbuffered < [dict get $lowest $key]} {
        dict set lowest $key $unbuffered
      }
    }
    close $in
  }
}

proc add {table key weight} {
  upvar $table counts
  dict set counts $key [expr {([dict exists $counts $key] ? [dict get $counts $key] : 0) + $weight}]
}

set total 0.0
set by_unit {}
set by_groups {}
set by_mode {}
dict for {key row} $rows {
  lassign $row kind unit launch capture weight
  set served [expr {[dict exists $need $key] ? [lsort [dict keys [dict get $need $key]]] : "none"}]
  set total [expr {$total + $weight}]
  set label [expr {[string match sram* $capture] ? "SRAM $kind" : $kind}]
  add by_unit [list $unit $label] $weight
  add by_groups [list $launch $capture] $weight
  add by_mode [join $served +] $weight
  foreach mode $modes {
    if {$mode in $served} {
      add by_unit [list $unit $label $mode] $weight
      add by_groups [list $launch $capture $mode] $weight
    }
  }
}
puts [format "hold buffers attributed: %.0f" $total]

proc show {title counts width} {
  global modes
  puts "\n$title"
  puts [format "%-${width}s %8s %8s %8s %8s" {} buffers {*}$modes]
  set entries {}
  dict for {key weight} $counts {
    if {[llength $key] == 2} {
      lappend entries [list $key $weight]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    lassign $entry key weight
    set columns {}
    foreach mode $modes {
      set value [expr {[dict exists $counts [concat $key [list $mode]]] ? [dict get $counts [concat $key [list $mode]]] : 0}]
      lappend columns [format %.0f $value]
    }
    if {$weight >= 0.5} {
      puts [format "%-${width}s %8.0f %8s %8s %8s" [join $key {  }] $weight {*}$columns]
    }
  }
}

show "by capturing unit and pin (buffers, and those needed in each mode)" $by_unit 56
show "by launching and capturing clock (groupN: registers, sramN: SRAMs on group N)" $by_groups 56

puts "\nby the modes in which the endpoint needs its buffers"
foreach {served weight} [lsort -stride 2 -index 0 $by_mode] {
  puts [format "%-24s %8.0f" $served $weight]
}

# share of the buffers whose endpoints keep the margin, and meet hold, without them
set keeping 0.0
set meeting 0.0
dict for {key row} $rows {
  lassign $row kind unit launch capture weight
  if {[dict get $lowest $key] >= [end_margin $capture]} {
    set keeping [expr {$keeping + $weight}]
  }
  if {[dict get $lowest $key] >= 0} {
    set meeting [expr {$meeting + $weight}]
  }
}
puts [format "\nunneeded at the %.1f ps margin with allowances of %.1f ps (%.1f ps at macros): %.0f of %.0f hold buffers (%.1f%%)" \
  $margin $allowance $macro_allowance $keeping $total [expr {100 * $keeping / $total}]]
puts [format "meeting hold at 0 ps without them: %.0f of %.0f hold buffers (%.1f%%)" $meeting $total [expr {100 * $meeting / $total}]]
