# the four-lane derivative, built from the same sources with its own design file, layout and power files
include = ["signoff/kochab_gmd_x4.limits.toml", "signoff/kochab_gmd_x4_power_$workload.toml"]
design = "designs/kochab_gmd_x4.json"
patience = 3

# the workload whose power and static drop are judged: func, or shift for the chains at random fill
[vars]
workload = "func"

[files]
synth = "build/x4/synth/kochab_gmd.v"
def = "build/x4/final/kochab_gmd.def"
gds = "build/x4/final/kochab_gmd.gds"

[[mode]]
name = "func"
sdc = ["constraints/kochab_gmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kochab_gmd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/kochab_gmd_capture.sdc"]

# the kit's views without their placeholder energy tables, which sign-off replaces by the
# specification's SRAM power in power.macro_mw (make sram-views)
[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_2048x39"
lib = "build/views/fakeram7_2048x39.lib"

# the phase counter keeps scan_clk declared outside shift
[[timing.clock]]
name = "scan_clk"
modes = ["func", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

# the reset synchronizer keeps clk declared in shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.020]

# the west and east neighbours drive through a buffer and load a short wire and one gate
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# the register check reads the SATD sign registers as different from the RTL, while the proof of the
# whole netlist against the RTL (make equiv) shows them equal
[[retimed]]
registers = ["u_satd_global.larger_carry*", "u_satd_global.negative_a*", "u_satd_skip.larger_carry*", "u_satd_skip.negative_a*"]
reason = "synthesis rebuilds the SATD pair compare around these sign registers, and the equivalence proof of the netlist against the RTL covers them"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an asynchronous pin, taken through two flops on clk before the reset tree"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "the reset synchronizer is not scanned, so rst_n passes the same two flops in test"
