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

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_depth 2
set port_clock_buffer BUFx8_ASAP7_75t_L
set port_clock_delay 60.0
set port_clock_window 12.0
set port_cluster_size 16
set clock_skew_bound 30
set clock_tree_evening 0
set tree_hold_margin 10

# hold recovery
# slack that every endpoint keeps in each mode at both corners, derived in the specification
set hold_keep_margin 5.0

# allowances on top of the margin for the difference between the flow's extraction and sign-off's
# at FF, for macro inputs and for every other endpoint
set hold_macro_allowance 0.0
set hold_extraction_allowance 0.0
set hold_repair_cell BUFx2_ASAP7_75t_R
set hold_repair_rounds 3
set hold_repair_setup_room 60.0

# macro clock distribution
# the macros' planned arrival against their group's register mean at the slow corner, derived in
# the specification
set macro_clock_plan 0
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

proc read_stage {stage} {
  global build
  read_db $build/$stage/kochab_gmd.odb
  read_libraries
}

proc write_stage {stage} {
  global build
  global_connect
  file mkdir $build/$stage
  write_db $build/$stage/kochab_gmd.odb
  write_def $build/$stage/kochab_gmd.def
}

proc set_layer_values {} {
  global platform
  source $platform/setRC.tcl
}

# a derivative's own settings, read last so that they replace these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
