source [file join [file dirname [info script]] settings.tcl]

set cell_area $outline_cell_area
set utilization 0.62
set tap_share [expr {0.108 / $tap_distance}]
set row_height 0.27
set macro_area [expr {24 * 16.72 * 42.0 + 4 * 20.33 * 166.6}]
set core_height [expr {2 * $row_height * ceil(sqrt(($cell_area + $macro_area) / ($utilization - $tap_share) / 2) / (2 * $row_height))}]
set core_width [expr {2 * $core_height}]

read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

# outline
set margin [expr {4 * $row_height}]
set core_left [expr {2 * $margin}]
set core_bottom $margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + 2 * $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# macro grid
proc snap_up {value pitch} {
  return [expr {$pitch * ceil($value / $pitch - 1e-6)}]
}

proc snap_down {value pitch} {
  return [expr {$pitch * floor($value / $pitch + 1e-6)}]
}

# macros go on a grid common to the sites, the rows and the M4 and M5 tracks, so that every
# pin of a mirrored copy still lands on a track
set macro_pitch_x 0.432
set macro_pitch_y 2.16

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# vector store strips
set block [ord::get_db_block]
set strips {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_2048x39 { lappend strips [list [$inst getName] $inst] }
    fakeram_256x64 { lappend banks $inst }
  }
}
if {[llength $strips] != 4 || [llength $banks] != 24} {
  error "found [llength $strips] vector store strips and [llength $banks] window banks"
}

set boundary_width 8.64
set strip_width 20.33
set strip_height 166.6
set strip_channel 5.4
set strip_y [snap_down [expr {$core_bottom + ($core_height - $strip_height) / 2}] $macro_pitch_y]
set cursor [expr {$core_left + $boundary_width}]
foreach entry [lsort -dictionary -index 0 $strips] {
  set x [snap_up $cursor $macro_pitch_x]
  place_at [lindex $entry 1] $x $strip_y MY
  set cursor [expr {$x + $strip_width + $strip_channel}]
}

# window banks
# bank b of window k goes to row b / 4 (north first) and pair k * 2 + (b % 4) / 2. Even banks
# stand west with their pins east and odd banks east with their pins west, around the channel.
set bank_width 16.72
set bank_height 42.0
set bank_channel 5.4
set north_y [snap_down [expr {$core_top - $bank_height}] $macro_pitch_y]
set south_y [snap_up $core_bottom $macro_pitch_y]
foreach inst $banks {
  set name [$inst getName]
  if {![regexp {window\D*(\d+)} $name -> window] || ![regexp {bank\D*(\d+)} $name -> bank]} {
    error "cannot tell window and bank of $name"
  }
  dict set bank_of $window $bank $inst
}

set bank_columns {}
for {set pair 0} {$pair < 6} {incr pair} {
  set west [snap_up $cursor $macro_pitch_x]
  set east [snap_up [expr {$west + $bank_width + $bank_channel}] $macro_pitch_x]
  lappend bank_columns $west $east
  set cursor [expr {$east + $bank_width}]
}

dict for {window members} $bank_of {
  dict for {bank inst} $members {
    set pair [expr {2 * $window + ($bank % 4) / 2}]
    set east_side [expr {$bank % 2}]
    set x [lindex $bank_columns [expr {2 * $pair + $east_side}]]
    if {$bank < 4} {
      place_at $inst $x $north_y [expr {$east_side ? "R0" : "MY"}]
    } else {
      place_at $inst $x $south_y [expr {$east_side ? "MX" : "R180"}]
    }
  }
}

# rows and taps
# the halo clears the rows out of every pin channel and off the thin strips above the bank rows,
# and slivers that snapping leaves in a channel are dropped
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$bank_channel / 2}] -halo_width_y $macro_pitch_y -row_min_width 1.08

# channel mouths
# the buses of a bank pair fan out where its channel opens, so global placement leaves a band
# of rows there free
set mouth_depth 4.32
set north_mouth [expr {$core_bottom + [snap_down [expr {$north_y - $macro_pitch_y - $core_bottom}] $row_height]}]
set south_mouth [expr {$core_bottom + [snap_up [expr {$south_y + $bank_height + $macro_pitch_y - $core_bottom}] $row_height]}]
for {set pair 0} {$pair < 6} {incr pair} {
  set west [expr {[lindex $bank_columns [expr {2 * $pair}]] + $bank_width - 2}]
  set east [expr {[lindex $bank_columns [expr {2 * $pair + 1}]] + 2}]
  create_blockage -region [list $west [expr {$north_mouth - $mouth_depth}] $east $north_mouth] -soft
  create_blockage -region [list $west $south_mouth $east [expr {$south_mouth + $mouth_depth}]] -soft
}

# pins
set west_pins {}
set east_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(egr_|scan_out)} $name]} {
    lappend east_pins $name
  } else {
    lappend west_pins $name
  }
}
# the clock inputs enter at the middle of the west edge, the shortest way to every band's tree
set middle [expr {($core_bottom + $core_top) / 2}]
set_io_pin_constraint -pin_names {clk scan_clk} -region left:[expr {$middle - 4}]-[expr {$middle + 4}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $west_pins {^(clk|scan_clk)$}] -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2 -min_distance 0.192

report_design_area
write_stage floorplan
