read_lef $::env(LIBRARY_TECH_LEF)

proc liberty_libraries {} {
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend libraries [$iterator next]
  }
  $iterator finish
  return $libraries
}

# both blocks' abstracts and timing models in one session
# read_lef names its library after the file, and a second file of the same name would not be read,
# so each abstract is read into a library named after its block's path
set macros {}
set libraries {}
set cells {}
set faults {}
foreach block $::env(LIBRARY_BLOCKS) {
  ord::read_lef_cmd $block.lef $block "" 0 1
  set masters [[[ord::get_db] findLib $block] getMasters]
  if {![llength $masters]} {
    lappend faults "$block.lef defines no macro"
  }
  foreach master $masters {
    dict lappend macros [$master getName] $block
  }

  set before [liberty_libraries]
  foreach corner {slow fast} {
    read_liberty ${block}_$corner.lib
  }
  set added [lmap library [liberty_libraries] {if {$library in $before} continue; set library}]
  if {[llength $added] != 2} {
    lappend faults "${block}_slow.lib and ${block}_fast.lib add [llength $added] timing libraries, not 2"
  }
  foreach library $added {
    dict lappend libraries [$library name] $block
    foreach cell [$library find_liberty_cells_matching * 0 0] {
      dict lappend cells [$cell name] $block
    }
  }
}

# a name from more than one block
foreach {kind names} [list macro $macros "timing library" $libraries "timing cell" $cells] {
  dict for {name blocks} $names {
    set owners [lsort -unique $blocks]
    if {$kind eq "timing library" ? [llength $blocks] > 1 : [llength $owners] > 1} {
      lappend faults "$kind $name is defined [llength $blocks] times, by [join $owners { and }]"
    }
  }
}

foreach fault $faults {
  puts $fault
}
if {[llength $faults]} {
  error "the blocks' abstracts and timing models do not fit in one library"
}
puts "one library: macros [dict keys $macros], timing libraries [dict keys $libraries], timing cells [dict keys $cells]"
