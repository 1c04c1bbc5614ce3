# allier-ecm sign-off configuration

include = "signoff/allier_ecm.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/allier_ecm.v"
def = "build/flow/results/asap7/allier_ecm/base/6_final.def"
gds = "build/flow/results/asap7/allier_ecm/base/6_final.gds"

# Seven-metal platform, derived at build time from the installed one
[platform]
lef = ["build/platform7/asap7/lef/asap7_tech_1x_201209.lef", "build/platform7/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform7/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform7/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/allier_ecm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/allier_ecm_shift.sdc"]

# Macro cycle models with the LEF's pins
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Drivers and loads of every port, as the SDC of each mode sets them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Scan ports in the functional mode take their clock's link budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan shift at 10 ns: no port budget is specified, so every port keeps at least the link budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
