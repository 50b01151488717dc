lassign $argv netlist chains work threads
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set here [file dirname [file normalize [info script]]]
file mkdir $work

# cell models from the typical Liberty
set reads {}
foreach flavor {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend reads "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${flavor}_TT_nldm_$date.lib.gz"
  }
  lappend reads "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib"
}
exec yosys -q -p "[join $reads {; }]; write_verilog -noattr $work/cells.v" >@ stdout 2>@ stderr
exec yosys -q -p "read_liberty -lib $lib_dir/fakeram_256x64.lib; read_liberty -lib $lib_dir/fakeram7_2048x39.lib; write_verilog -noattr -blackboxes $work/macros.v" >@ stdout 2>@ stderr

# clock gates
# the Liberty reader leaves out integrated clock gates, so each one that the netlist uses gets a
# latch model here: the enable, or the test enable, is held while the clock is low
set text [read [open $netlist]]
set gates [open $work/clock_gates.sv w]
foreach cell [lsort -unique [regexp -all -inline {ICGx\w+_ASAP7_75t_\w+} $text]] {
  puts $gates "module $cell (input logic CLK, input logic ENA, input logic SE, output logic GCLK);"
  puts $gates "  logic enabled;"
  puts $gates "  always_latch if (!CLK) enabled = ENA | SE;"
  puts $gates "  assign GCLK = CLK & enabled;"
  puts $gates "endmodule"
}
close $gates

# build and shift
# every flop starts from a random value, so the shift phase counter must clear itself
exec verilator --binary --timing --timescale 1ps/1ps -j $threads -Wno-fatal -Wno-lint -Wno-style -O1 --top-module scan_shift_tb \
  --x-initial unique \
  -Mdir $work/obj -o scan_shift \
  $work/cells.v $work/macros.v $work/clock_gates.sv $netlist $here/scan_shift_tb.sv >@ stdout 2>@ stderr

# a counter left uncleared starts at zero one time in four, so eight random starts are shifted
for {set seed 1} {$seed <= 8} {incr seed} {
  puts "random start $seed"
  exec $work/obj/scan_shift +chains=$chains +verilator+rand+reset+2 +verilator+seed+$seed >@ stdout 2>@ stderr
}
