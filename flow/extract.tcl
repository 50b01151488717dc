source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach flavor $threshold_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# via resistance
# The technology LEF gives the cut layers no resistance. set_layer_rc takes the kit's values in the
# resistance unit of the first Liberty file read, and one library is read first to set that unit.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
set_layer_values

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
