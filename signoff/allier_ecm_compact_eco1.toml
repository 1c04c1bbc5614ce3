# allier-ecm compact derivative, functional ECO 1 sign-off configuration

include = "signoff/allier_ecm_compact.limits.toml"
design = "eco/eco1/design.json"
patience = 2

[files]
synth = "build/eco1/synth/allier_ecm.v"
def = "build/flow/results/asap7/allier_ecm/compact_eco1/6_final.def"
gds = "build/flow/results/asap7/allier_ecm/compact_eco1/6_final.gds"

# The ECO's start is the released level's final layout. Its ports, pins, outline and every placed cell
# stay; the gates that the patch replaces and the filler and decap cells under the new cells are the
# exceptions, listed by scripts/eco_frozen.py from the patch (make eco1-frozen).
[frozen]
start = "build/flow/results/asap7/allier_ecm/compact/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_open_queue._08533_", "u_open_queue._08541_", "u_allocator.u_response_fifo._1624_", "u_allocator.u_response_fifo._1278_", "u_allocator.u_response_fifo._1464_", "u_allocator.u_response_fifo._1656_", "u_allocator.u_response_fifo._1512_", "u_allocator.u_response_fifo._1560_", "u_allocator.u_response_fifo._1608_", "u_open_queue._08540_", "u_allocator.u_response_fifo._1448_", "u_open_queue._08543_", "u_open_queue._08529_", "u_allocator.u_response_fifo._1640_", "u_allocator.u_response_fifo._1528_", "u_allocator.u_response_fifo._1480_", "u_allocator.u_response_fifo._1432_", "u_allocator.u_response_fifo._1592_", "u_allocator.u_response_fifo._1544_", "u_allocator.u_response_fifo._1576_", "u_allocator.u_response_fifo._1496_", "u_open_queue._08528_", "rebuffer1312", "u_open_queue._08527_"]
reason = "the functional ECO removes the released gates whose function the patch replaces, and the filler and decap cells under each new cell, whose gaps are filled again with new filler cells"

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

# APB bits that no register has
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register is wider than 16 bits, so bits 31 to 16 of every read are 0, as the interface's register table states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word-aligned and at most 16 bits wide, so the byte offset and write bits 31 to 16 are ignored"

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


# Clock-domain crossings
# In shift, test_mode bypasses both reset synchronizers, so each reset pin reaches its domain's registers directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift; the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters core through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_q"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters apb through its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.config_request", "u_apb.config_acknowledge", "u_apb.core_unconfigured", "u_apb.status_toggle", "u_apb.status_acknowledge"]
reason = "toggle handshakes of the configuration bank and the status snapshot, and core's unconfigured flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_link_up", "u_apb.cfg_port", "u_apb.cfg_link_rate", "u_apb.cfg_prescale"]
reason = "the configuration bank is held in apb from before its request toggles until core acknowledges it, and core reads it only while the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold"]
reason = "the status snapshot is held in core from its toggle until apb acknowledges it, and apb copies it only when the synchronized toggle changes"

# Supply bumps every 50 um for each net, the two nets' bumps half a pitch apart in x and y and centred on the die. Each is a 16 um pad that feeds the M7 straps of its net beneath it at their crossings with the net's M6 straps.
# Generated by scripts/power_sources.py from the final DEF (make power-sources).
[power]
sources.VDD = [["M7", 14.140, 14.140], ["M7", 14.140, 5.500], ["M7", 5.500, 14.140], ["M7", 5.500, 5.500], ["M7", 14.140, 60.220], ["M7", 14.140, 54.460], ["M7", 5.500, 60.220], ["M7", 5.500, 54.460], ["M7", 14.140, 112.060], ["M7", 14.140, 106.300], ["M7", 14.140, 100.540], ["M7", 5.500, 112.060], ["M7", 5.500, 106.300], ["M7", 5.500, 100.540], ["M7", 65.980, 14.140], ["M7", 65.980, 5.500], ["M7", 60.220, 14.140], ["M7", 60.220, 5.500], ["M7", 54.460, 14.140], ["M7", 54.460, 5.500], ["M7", 65.980, 60.220], ["M7", 65.980, 54.460], ["M7", 60.220, 60.220], ["M7", 60.220, 54.460], ["M7", 54.460, 60.220], ["M7", 54.460, 54.460], ["M7", 65.980, 112.060], ["M7", 65.980, 106.300], ["M7", 65.980, 100.540], ["M7", 60.220, 112.060], ["M7", 60.220, 106.300], ["M7", 60.220, 100.540], ["M7", 54.460, 112.060], ["M7", 54.460, 106.300], ["M7", 54.460, 100.540], ["M7", 117.820, 14.140], ["M7", 117.820, 5.500], ["M7", 109.180, 14.140], ["M7", 109.180, 5.500], ["M7", 117.820, 60.220], ["M7", 117.820, 54.460], ["M7", 109.180, 60.220], ["M7", 109.180, 54.460], ["M7", 117.820, 112.060], ["M7", 117.820, 106.300], ["M7", 117.820, 100.540], ["M7", 109.180, 112.060], ["M7", 109.180, 106.300], ["M7", 109.180, 100.540], ["M7", 163.900, 14.140], ["M7", 163.900, 5.500], ["M7", 158.140, 14.140], ["M7", 158.140, 5.500], ["M7", 152.380, 14.140], ["M7", 152.380, 5.500], ["M7", 163.900, 60.220], ["M7", 163.900, 54.460], ["M7", 158.140, 60.220], ["M7", 158.140, 54.460], ["M7", 152.380, 60.220], ["M7", 152.380, 54.460], ["M7", 163.900, 112.060], ["M7", 163.900, 106.300], ["M7", 163.900, 100.540], ["M7", 158.140, 112.060], ["M7", 158.140, 106.300], ["M7", 158.140, 100.540], ["M7", 152.380, 112.060], ["M7", 152.380, 106.300], ["M7", 152.380, 100.540]]
sources.VSS = [["M7", 42.300, 39.420], ["M7", 42.300, 30.780], ["M7", 36.540, 39.420], ["M7", 36.540, 30.780], ["M7", 30.780, 39.420], ["M7", 30.780, 30.780], ["M7", 42.300, 88.380], ["M7", 42.300, 82.620], ["M7", 42.300, 76.860], ["M7", 36.540, 88.380], ["M7", 36.540, 82.620], ["M7", 36.540, 76.860], ["M7", 30.780, 88.380], ["M7", 30.780, 82.620], ["M7", 30.780, 76.860], ["M7", 42.300, 131.580], ["M7", 36.540, 131.580], ["M7", 30.780, 131.580], ["M7", 91.260, 39.420], ["M7", 91.260, 30.780], ["M7", 82.620, 39.420], ["M7", 82.620, 30.780], ["M7", 91.260, 88.380], ["M7", 91.260, 82.620], ["M7", 91.260, 76.860], ["M7", 82.620, 88.380], ["M7", 82.620, 82.620], ["M7", 82.620, 76.860], ["M7", 91.260, 131.580], ["M7", 82.620, 131.580], ["M7", 140.220, 39.420], ["M7", 140.220, 30.780], ["M7", 134.460, 39.420], ["M7", 134.460, 30.780], ["M7", 140.220, 88.380], ["M7", 140.220, 82.620], ["M7", 140.220, 76.860], ["M7", 134.460, 88.380], ["M7", 134.460, 82.620], ["M7", 134.460, 76.860], ["M7", 140.220, 131.580], ["M7", 134.460, 131.580], ["M7", 189.180, 39.420], ["M7", 189.180, 30.780], ["M7", 180.540, 39.420], ["M7", 180.540, 30.780], ["M7", 189.180, 88.380], ["M7", 189.180, 82.620], ["M7", 189.180, 76.860], ["M7", 180.540, 88.380], ["M7", 180.540, 82.620], ["M7", 180.540, 76.860], ["M7", 189.180, 131.580], ["M7", 180.540, 131.580]]
