set design kochab_gmd
set config_name kochab_gmd
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# cell views
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x64 fakeram7_2048x39}
set threshold_flavors {R L SL}
set lib_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set corner_process {slow SS fast FF}

# outline
# Standard-cell area of the netlist frozen at RTL freeze (commit 528bb8a), held fixed
# so that the outline stays 381.24 x 190.62 um (the die-area goal of the limits):
# a later netlist does not move the outline.
set outline_cell_area 13259.4

# cells kept out of repair
# the half-height-drive cells stay out, but the HB delay cells among them are freed for hold
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* ICGx*DC*}
set hold_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# placement
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
set fill_masters {}
foreach flavor $threshold_flavors {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavor
  }
}

# spare cells
# islands on a grid of at most spare_island_pitch over the rows, each with this mix of kind, cell
# and count, derived in the specification
set spare_island_pitch 40.0
set spare_island_width 10.0
set spare_island_min_width 4.0
set spare_keep_out 2.0
set spare_macro_clearance 5.0
set spare_clock_clearance 20.0
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 4
  nand3 NAND3x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 4
  nor3 NOR3x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 3
  oai22 OAI22x1_ASAP7_75t_R 3
  xor2 XOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 4
  invs INVx4_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 3
  bufs BUFx4f_ASAP7_75t_R 2
  dff DFFASRHQNx1_ASAP7_75t_R 2
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set port_clock_buffer BUFx8_ASAP7_75t_L
set port_clock_delay 60.0
set port_clock_window 12.0
set port_cluster_size 16
set clock_skew_bound 30
set clock_tree_evening 1
set tree_hold_margin 0

# hold recovery
# slack that every endpoint keeps in each mode at both corners, derived in the specification
set hold_keep_margin 5.0

# allowances on top of the margin for the difference between the flow's timing and sign-off's at FF,
# for macro inputs and for every other endpoint; the flow extracts as sign-off does, and the two
# timers still differ by up to 0.22 ps
set hold_macro_allowance 0.5
set hold_extraction_allowance 0.5
set hold_repair_cell BUFx2_ASAP7_75t_R
set hold_repair_rounds 3

# setup that a repaired pin keeps at the slow corner, the block's release bar, and the setup that
# each mode is repaired to after the trim
set hold_repair_setup_bar 11.1
set hold_setup_target 15.0
set hold_shortening_cushion 5.0

# macro clock distribution
# the macros' planned arrival against their group's register mean at the slow corner, derived in
# the specification
set macro_clock_offset -80.0
set macro_clock_tolerance 5.0
set macro_clock_tap_reach 80.0
set macro_clock_channel 8.0
set macro_clock_segment_size 12
set macro_clock_leaf_buffer BUFx12f_ASAP7_75t_L
set macro_clock_segment_buffer BUFx16f_ASAP7_75t_L
set macro_clock_root_buffer BUFx16f_ASAP7_75t_L

proc read_libraries {} {
  global lib_dir threshold_flavors lib_groups corner_process macro_masters dont_use
  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    foreach flavor $threshold_flavors {
      dict for {group date} $lib_groups {
        set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${date}.$suffix
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
  set_dont_use $dont_use
  foreach cell $::hold_cells {
    unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_*]
  }
}

# hold targets at the macros
# the macros' clock pins take the extraction allowance as extra hold uncertainty on top of the
# constraints' own, so that every hold repair works to the margin that sign-off needs there
proc raise_macro_hold {sdc extra} {
  set values [regexp -all -inline -line {set_clock_uncertainty -hold (\S+)} [read [open $sdc]]]
  set values [lsort -unique [lmap {match value} $values {set value}]]
  if {[llength $values] != 1} {
    error "$sdc gives hold uncertainties '$values', not one value"
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [string map {\\ {}} "[$inst getName]/clk"]
    }
  }
  set_clock_uncertainty -hold [expr {$values + $extra}] [get_pins $pins]
}

proc read_stage {stage} {
  global build
  read_db $build/$stage/kochab_gmd.odb
  read_libraries
}

# spares against their plan
# every planned spare keeps its cell, place and ties, its outputs stay open, and its clock pin
# joins a clock net once the chains are stitched
proc check_spare_cells {stage} {
  global build
  set plan_file $build/spare/spare_cells.tsv
  if {$stage in {floorplan scan pdn} || ![file exists $plan_file]} {
    return
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set faults {}
  set count 0
  foreach line [split [string trim [read [open $plan_file]]] \n] {
    if {[string match #* $line]} {
      continue
    }
    lassign [split $line \t] name cell x y orient island kind
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne $cell || [$inst getPlacementStatus] ne "FIRM" || [$inst getOrient] ne $orient
        || [format %.3f [expr {double([$box xMin]) / $micron}]] ne $x || [format %.3f [expr {double([$box yMin]) / $micron}]] ne $y} {
      lappend faults "$name is [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient] at [$box xMin] [$box yMin]"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $kind ni {tielo tiehi}} {
        set expected open
      } elseif {$pin eq "CLK"} {
        set expected [expr {$stage in {spare global} ? "open" : "clock"}]
      } elseif {[$iterm isOutputSignal]} {
        set expected [dict get {tielo spare_ISLAND_low tiehi spare_ISLAND_high} $kind]
      } elseif {$pin in {SETN RESETN}} {
        set expected spare_ISLAND_high
      } else {
        set expected spare_ISLAND_low
      }
      set expected [string map [list ISLAND $island] $expected]
      if {$expected eq "open"} {
        set good [expr {$net_name eq ""}]
      } elseif {$expected eq "clock"} {
        set good 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [regexp {^(BUF|CKINV|ICG)} [[[$driver getInst] getMaster] getName]]} {
              set good 1
            }
          }
        }
      } else {
        set good [expr {$net_name eq $expected}]
      }
      if {!$good} {
        lappend faults "$name/$pin on '$net_name', planned $expected"
      }
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_(\w+)_(low|high)$} [$net getName] -> island]} {
      foreach iterm [$net getITerms] {
        if {![string match spare_${island}_* [[$iterm getInst] getName]]} {
          lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
        }
      }
    }
  }
  if {[llength $faults]} {
    error "spare cells after $stage: [llength $faults] faults: [lrange $faults 0 9]"
  }
  puts "spare cells after $stage: $count as planned"
}

proc write_stage {stage} {
  global build
  global_connect
  check_spare_cells $stage
  file mkdir $build/$stage
  write_db $build/$stage/kochab_gmd.odb
  write_def $build/$stage/kochab_gmd.def
}

proc set_layer_values {} {
  global platform
  source $platform/setRC.tcl
}

# routed parasitics
# Parasitics come from the open extractor that sign-off runs, because the layout tool's own extractor
# reads the same rules with about 8% more capacitance and put bank hold up to 13 ps above sign-off's.
proc extract_def {def spef} {
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(OPENROAD) -no_init -no_splash -exit -threads 1 \
    flow/extract.tcl > [file rootname $spef]_extract.log 2>@1
}

# a derivative's own settings, read last so that they replace these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
