lassign $argv slow_file fast_file margin allowance setup_bar run out_file
if {$out_file eq ""} {
  puts stderr "usage: macro_window_table.tcl SLOW_TSV FAST_TSV MARGIN ALLOWANCE SETUP_BAR RUN OUT_RST"
  exit 2
}
set expected {fakeram_256x64 24 fakeram7_2048x39 4}
set columns {name master group arrival offset hold hold_unbuffered hold_pin write write_unbuffered write_pin read_setup read_hold hold_buffers}
set numbers {group arrival offset hold hold_unbuffered write write_unbuffered read_setup read_hold hold_buffers}

proc fail {message} {
  puts stderr "macro windows: $message"
  exit 1
}

# one corner's trace, every line accounted for
proc read_corner {file corner} {
  global columns numbers
  if {![file readable $file]} {
    fail "no trace for the $corner corner ($file)"
  }
  set in [open $file]
  set data [dict create macros {} means {}]
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set fields [split $line \t]
    set where "$file line $number"
    switch -- [lindex $fields 0] {
      corner {
        if {[llength $fields] != 2 || [lindex $fields 1] ne $corner} {
          fail "$where: expected corner $corner, read '$line'"
        }
        dict set data corner $corner
      }
      parasitics {
        if {[llength $fields] != 2} {
          fail "$where: unparsed line '$line'"
        }
        dict set data parasitics [lindex $fields 1]
      }
      group {
        lassign $fields - group count mean
        if {[llength $fields] != 4 || ![string is integer -strict $group] || ![string is double -strict $mean]} {
          fail "$where: unparsed line '$line'"
        }
        dict set data means $group $mean
      }
      macro {
        if {[llength $fields] != [llength $columns] + 1} {
          fail "$where: unparsed line '$line'"
        }
        if {[lrange $fields 1 end] eq $columns} {
          continue
        }
        set row {}
        foreach column $columns value [lrange $fields 1 end] {
          if {$column in $numbers && ![string is double -strict $value]} {
            fail "$where: $column is not a number in '$line'"
          }
          dict set row $column $value
        }
        dict set data macros [dict get $row name] $row
      }
      default {
        fail "$where: unparsed line '$line'"
      }
    }
  }
  close $in
  foreach key {corner parasitics} {
    if {![dict exists $data $key]} {
      fail "$file has no $key line"
    }
  }
  dict for {master count} $::expected {
    set found 0
    dict for {name row} [dict get $data macros] {
      if {[dict get $row master] eq $master} {
        incr found
      }
    }
    if {$found != $count} {
      fail "$file holds $found $master macros, not $count"
    }
  }
  return $data
}

set slow [read_corner $slow_file slow]
set fast [read_corner $fast_file fast]
foreach name [dict keys [dict get $slow macros]] {
  if {![dict exists [dict get $fast macros] $name]} {
    fail "$name is missing from the fast corner"
  }
}
foreach name [dict keys [dict get $fast macros]] {
  if {![dict exists [dict get $slow macros] $name]} {
    fail "$name is missing from the slow corner"
  }
}

proc value {corner name column} {
  return [dict get [set ::$corner] macros $name $column]
}

proc ps {value} {
  return [format %+.1f $value]
}

proc label {name} {
  if {[regexp {g_window\[(\d+)\].*g_bank\[(\d+)\]} $name -> window bank]} {
    return "window $window, bank $bank"
  }
  if {[regexp {g_strip\[(\d+)\]} $name -> strip]} {
    return "strip $strip"
  }
  return ``$name``
}

# edges in ps ahead of the present arrival
# The clock path's own SS to FF ratio carries the late edge from FF and the early edge from SS to
# the other corner. Where hold at SS asks for more than the scaled FF edge, it sets the late edge.
set rows {}
set spans {}
set keep [expr {$margin + $allowance}]
set lowest_read 1e9
foreach name [lsort -dictionary [dict keys [dict get $slow macros]]] {
  set group [value slow $name group]
  foreach corner {slow fast} {
    if {![dict exists [set $corner] means $group]} {
      fail "no register mean for group $group at the $corner corner"
    }
  }
  set ratio [expr {[value slow $name arrival] / [value fast $name arrival]}]
  set ahead_slow [expr {-[value slow $name offset]}]
  set ahead_fast [expr {-[value fast $name offset]}]
  set late [expr {$keep - [value fast $name hold_unbuffered]}]
  set late_slow [expr {max($late * $ratio, $keep - [value slow $name hold_unbuffered])}]
  if {$late_slow > $late * $ratio} {
    puts "[label $name]: hold at SS sets the late edge"
  }
  set early [expr {[value slow $name write_unbuffered] - $setup_bar}]
  set early_buffered [expr {[value slow $name write] - $setup_bar}]
  set lowest_read [expr {min($lowest_read, [value fast $name read_hold] - max(0, $early / $ratio))}]

  dict lappend spans [value slow $name master] [list [expr {$late_slow / $ratio + $ahead_fast}] [expr {$early / $ratio + $ahead_fast}]]

  if {$late_slow <= $early} {
    set window_slow "[ps $late_slow] to [ps $early]"
    set window_mean "[ps [expr {$late_slow / $ratio + $ahead_fast}]] to [ps [expr {$early / $ratio + $ahead_fast}]]"
    set inside [expr {$late_slow <= 0 && $early >= 0}]
  } else {
    set window_slow [format "empty by %.1f" [expr {$late_slow - $early}]]
    set window_mean empty
    set inside 0
  }
  set buffers [format %.0f [value fast $name hold_buffers]]
  if {$inside} {
    set kept "present, inside"
  } else {
    set kept "present, $buffers hold buffers, hold [ps [value fast $name hold]] ps at FF"
  }
  lappend rows [list [label $name] $group \
    "[format %.1f [value slow $name arrival]] / [format %.1f [value fast $name arrival]]" \
    "[ps $ahead_slow] / [ps $ahead_fast]" \
    [format %.2f $ratio] \
    "[ps $late] ([ps [expr {$late + $ahead_fast}]])" \
    "[ps $early] / [ps $early_buffered]" \
    $window_slow $window_mean $kept]
}

set headers {
  "Macro"
  "Group"
  "Clock arrival SS / FF (ps)"
  "Ahead of register mean SS / FF (ps)"
  "Clock path SS / FF"
  "Late edge at FF, ahead of arrival (ahead of register mean) (ps)"
  "Early edge at SS, ahead of arrival, without / with hold buffers (ps)"
  "Window at SS, ahead of arrival (ps)"
  "Window at FF, ahead of register mean (ps)"
  "Arrival kept"
}
set caption [format "Macro clock windows of %s, on the final stage's parasitics (%s, %s) extracted as sign-off extracts. The late edge keeps %.1f ps of hold margin and allowance at FF without the hold buffers' delay, and the early edge keeps the %+.1f ps setup bar at SS." \
  $run [dict get $slow parasitics] [dict get $fast parasitics] $keep $setup_bar]

set text [list ".. generated by scripts/macro_window_table.tcl (make trace-clocks)" "" ".. list-table:: $caption" "   :header-rows: 1" ""]
foreach row [concat [list $headers] $rows] {
  set first 1
  foreach cell $row {
    lappend text "   [expr {$first ? {*} : { }}] - $cell"
    set first 0
  }
}
set out [open $out_file.new w]
puts $out [join $text \n]
close $out
file rename -force $out_file.new $out_file

# one arrival for every macro of a kind, ahead of the register mean at FF
dict for {master edges} $spans {
  set latest [tcl::mathfunc::max {*}[lmap edge $edges {lindex $edge 0}]]
  set earliest [tcl::mathfunc::min {*}[lmap edge $edges {lindex $edge 1}]]
  set common [expr {$latest <= $earliest ? "[ps $latest] to [ps $earliest] ps" : [format "empty by %.1f ps" [expr {$latest - $earliest}]]}]
  puts "$master: late edges up to [ps $latest] ps and early edges from [ps $earliest] ps ahead of the register mean at FF, common window $common"
}
puts [format "read hold at FF with each clock at its early edge: lowest %+.1f ps" $lowest_read]
puts "macro windows: [llength $rows] macros written to $out_file"
