# allier-ecm functional ECO 1 sign-off configuration

include = "signoff/allier_ecm.limits.toml"
design = "eco/eco1/design.json"
patience = 2

[files]
synth = "build/eco1/synth/allier_ecm.v"
def = "build/flow/results/asap7/allier_ecm/base_eco1/6_final.def"
gds = "build/flow/results/asap7/allier_ecm/base_eco1/6_final.gds"

# The ECO's start is the released level's final layout. Its ports, pins, outline and every placed cell
# stay; the gates that the patch replaces and the filler and decap cells under the new cells are the
# exceptions, listed by scripts/eco_frozen.py from the patch (make eco1-frozen).
[frozen]
start = "build/flow/results/asap7/allier_ecm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_allocator._17669_", "u_open_queue._08444_", "u_allocator._16619_", "u_open_queue._09393_", "u_open_queue._06968_", "u_allocator._18397_", "u_allocator.u_response_fifo._1480_", "u_open_queue._08440_", "u_allocator._17625_", "remap8310", "u_allocator._18408_", "u_allocator._17923_", "u_open_queue._08475_", "u_open_queue._06584_", "u_allocator._17830_", "u_allocator._18400_", "u_allocator._16626_", "u_open_queue._07032_", "u_allocator.u_response_fifo._1464_", "u_allocator.u_response_fifo._1608_", "u_allocator._17668_", "u_open_queue._06999_", "u_allocator._18404_", "u_allocator._17917_", "u_allocator._16584_", "u_open_queue._08450_", "u_allocator._16637_", "u_open_queue._06021_", "u_allocator._17931_", "u_allocator._17672_", "u_allocator._17624_", "u_allocator._18399_", "u_open_queue._09392_", "u_open_queue._08474_", "u_open_queue._08533_", "u_allocator._16452_", "u_allocator._17915_", "u_allocator._17911_", "u_open_queue._08541_", "u_allocator._17623_", "u_open_queue._06988_", "u_allocator.u_response_fifo._1656_", "u_allocator.u_response_fifo._1592_", "u_allocator._18438_", "u_allocator._17707_", "u_allocator._16591_", "u_open_queue._08598_", "u_allocator._17667_", "u_open_queue._08622_", "u_allocator.u_response_fifo._1512_", "u_open_queue._06572_", "u_allocator._17789_", "u_allocator._16527_", "u_open_queue._06585_", "u_allocator._17852_", "u_allocator._17614_", "u_open_queue._08436_", "u_allocator._17819_", "u_allocator.u_response_fifo._1624_", "u_allocator._18407_", "u_allocator._16406_", "u_allocator._18401_", "u_allocator._17910_", "u_open_queue._06982_", "u_allocator._18442_", "u_open_queue._08615_", "u_allocator._16420_", "u_allocator._18396_", "u_open_queue._06995_", "u_allocator._18441_", "u_open_queue._06569_", "u_open_queue._08537_", "u_allocator._16597_", "u_allocator.u_response_fifo._1544_", "u_allocator._17700_", "u_allocator._17921_", "u_allocator._16478_", "u_allocator._17706_", "u_allocator.u_response_fifo._1448_", "u_allocator.u_response_fifo._1528_", "u_allocator.u_response_fifo._1432_", "u_open_queue._09401_", "u_open_queue._06940_", "u_allocator._17824_", "u_allocator._16676_", "remap8325", "u_allocator._18395_", "u_open_queue._06981_", "u_allocator._17788_", "u_allocator._17670_", "u_open_queue._07011_", "u_allocator._17777_", "u_allocator._17818_", "u_open_queue._06961_", "u_allocator._17665_", "u_open_queue._08454_", "u_open_queue._06587_", "rebuffer4324", "u_open_queue._08540_", "u_allocator._17857_", "u_allocator._17916_", "u_open_queue._08532_", "u_open_queue._09414_", "u_allocator._18398_", "u_allocator._17639_", "u_allocator._17776_", "u_open_queue._06571_", "u_allocator._17842_", "u_open_queue._06976_", "u_open_queue._08605_", "u_open_queue._06947_", "u_allocator._17773_", "u_allocator._17838_", "u_allocator._17787_", "u_allocator.u_response_fifo._1560_", "rebuffer4316", "u_allocator._17801_", "u_open_queue._08536_", "u_open_queue._09385_", "u_allocator.u_response_fifo._1496_", "u_allocator._16438_", "u_allocator._17679_", "u_open_queue._08473_", "u_open_queue._06568_", "u_open_queue._07040_", "u_allocator.u_response_fifo._1576_", "u_open_queue._07026_", "u_open_queue._06948_", "u_allocator._17713_", "rebuffer2145", "u_open_queue._07006_", "u_allocator._17619_", "u_open_queue._08449_", "u_allocator._17775_", "u_open_queue._08435_", "u_open_queue._09400_", "u_allocator._17620_", "u_allocator._17698_", "u_open_queue._09413_", "u_open_queue._07005_", "u_allocator._18443_", "u_allocator._17933_", "u_allocator._17847_", "u_allocator._17815_", "u_allocator._16618_", "u_allocator._16457_", "u_open_queue._09384_", "u_open_queue._09383_", "u_allocator.u_response_fifo._1278_", "u_open_queue._06975_", "u_allocator._17851_", "u_allocator._17856_", "u_open_queue._08529_", "u_open_queue._09412_", "u_open_queue._09406_", "u_allocator._17694_", "u_open_queue._08534_", "u_open_queue._07033_", "u_allocator._17782_", "u_allocator._17638_", "u_open_queue._09418_", "u_allocator._17613_", "u_open_queue._08433_", "u_open_queue._08423_", "u_open_queue._06570_", "u_allocator._17862_", "u_allocator._16454_", "rebuffer2525", "u_open_queue._08443_", "u_allocator._17848_", "u_allocator._17703_", "u_open_queue._09381_", "u_open_queue._06586_", "u_allocator._17922_", "u_allocator._17637_", "u_open_queue._06960_", "u_allocator._18437_", "u_allocator._17843_", "u_allocator._17786_", "u_open_queue._06994_", "u_allocator._16669_", "u_open_queue._08543_", "u_allocator._17632_", "u_allocator._17687_", "u_allocator._16694_", "u_open_queue._09410_", "u_allocator._17646_", "u_open_queue._08531_", "u_allocator._16574_", "u_allocator._16682_", "u_open_queue._09405_", "u_allocator._17712_", "u_open_queue._08487_", "u_allocator._17813_", "u_allocator._17622_", "u_allocator._16662_", "u_allocator.u_response_fifo._1640_", "u_allocator._17653_", "u_allocator._18412_", "u_allocator._17841_", "remap13750", "u_allocator._17816_", "u_open_queue._07020_", "u_open_queue._08480_", "u_allocator._17710_", "u_allocator._16434_", "u_open_queue._09408_", "u_allocator._12546_", "u_allocator._18435_", "u_allocator._17826_", "u_open_queue._09377_", "u_open_queue._09411_", "u_open_queue._08432_", "u_allocator._17858_", "remap8347", "u_open_queue._07027_", "u_allocator._17794_", "u_allocator._17658_", "u_allocator._17850_", "u_open_queue._08538_", "u_open_queue._08614_", "u_allocator._17836_", "u_allocator._17671_", "u_allocator._17807_", "u_allocator._16428_", "u_allocator._17664_", "u_open_queue._08539_", "u_allocator._17829_", "u_allocator._17666_", "u_allocator._17629_", "u_allocator._17800_", "u_allocator._17785_", "u_open_queue._07000_", "u_allocator._17817_", "u_allocator._17636_", "u_allocator._17835_", "u_open_queue._06939_", "u_open_queue._06955_", "u_allocator._17037_", "u_allocator._17770_", "u_open_queue._08528_", "u_allocator._17827_", "u_allocator._17823_", "u_allocator._17853_", "u_open_queue._09407_", "u_allocator._17861_", "u_allocator._17797_", "u_allocator._17662_", "u_open_queue._08442_", "u_allocator._17793_", "rebuffer4318", "u_allocator._17690_", "u_allocator._17781_", "u_allocator._17855_", "u_allocator._16427_", "u_open_queue._06567_", "u_allocator._17711_", "u_open_queue._06605_", "u_open_queue._09409_", "rebuffer1380", "u_open_queue._08448_", "u_allocator._17846_", "u_allocator._17701_", "u_allocator._17048_", "u_allocator._17779_", "u_allocator._17778_", "u_allocator._16572_", "u_allocator._17854_", "u_allocator._17812_", "u_allocator._17804_", "u_allocator._17657_", "u_allocator._17840_", "u_open_queue._09382_", "u_allocator._17839_", "u_allocator._17780_", "u_allocator._17844_", "u_allocator._17849_", "u_allocator._17831_", "u_open_queue._08430_", "u_allocator._17611_", "u_allocator._17628_", "u_allocator._17631_", "u_open_queue._06969_", "u_allocator._17811_", "u_allocator._17627_", "u_allocator._16661_", "remap13756", "u_allocator._17702_", "u_allocator._17621_", "u_allocator._17036_", "u_allocator._17630_", "u_allocator._17656_", "u_allocator._17645_", "u_allocator._17149_", "u_open_queue._08486_", "u_open_queue._08479_", "u_allocator._17708_", "remap13749", "u_allocator._17029_", "u_allocator._17860_", "u_allocator._17642_", "u_allocator._17709_", "u_allocator._17834_", "u_open_queue._08530_", "u_allocator._17798_", "u_allocator._17644_", "u_allocator._17022_", "u_allocator._17822_", "u_allocator._17090_", "u_allocator._17640_", "u_allocator._17792_", "u_allocator._17821_", "u_allocator._17799_", "u_allocator._17809_", "u_allocator._17714_", "u_allocator._17845_", "u_allocator._17688_", "u_allocator._17828_", "u_allocator._17652_", "u_allocator._16648_", "u_allocator._17612_", "u_allocator._17806_", "u_open_queue._06566_", "u_allocator._17832_", "u_allocator._17791_", "u_allocator._17689_", "u_allocator._17810_", "u_allocator._17715_", "u_allocator._17651_", "u_allocator._17654_", "u_allocator._17859_", "u_allocator._17650_", "u_allocator._17649_", "u_allocator._16632_", "u_open_queue._08527_", "u_allocator._17626_", "u_allocator._17661_", "u_allocator._17805_", "u_open_queue._08429_", "u_allocator._17089_", "u_allocator._17659_", "u_allocator._17647_", "u_allocator._17641_", "u_open_queue._08078_", "u_allocator._17790_", "u_open_queue._08476_", "u_allocator._17655_", "u_allocator._17660_", "u_allocator._16476_", "u_allocator._16456_", "u_allocator._17648_", "u_allocator._17772_", "u_allocator._17803_", "u_allocator._16716_", "u_allocator._17771_", "u_allocator._17774_", "rebuffer4315"]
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

# Supply bumps every 50 um for each net, the two nets' bumps half a pitch apart in x and y and centred on the die. Each is a 16 um pad that feeds the M7 straps of its net beneath it at their crossings with the net's M6 straps.
# Generated by scripts/power_sources.py from the final DEF (make power-sources).
[power]
sources.VDD = [["M7", 17.020, 5.500], ["M7", 11.260, 5.500], ["M7", 5.500, 5.500], ["M7", 17.020, 57.340], ["M7", 17.020, 51.580], ["M7", 11.260, 57.340], ["M7", 11.260, 51.580], ["M7", 5.500, 57.340], ["M7", 5.500, 51.580], ["M7", 17.020, 109.180], ["M7", 17.020, 103.420], ["M7", 17.020, 97.660], ["M7", 11.260, 109.180], ["M7", 11.260, 103.420], ["M7", 11.260, 97.660], ["M7", 5.500, 109.180], ["M7", 5.500, 103.420], ["M7", 5.500, 97.660], ["M7", 17.020, 149.500], ["M7", 11.260, 149.500], ["M7", 5.500, 149.500], ["M7", 63.100, 5.500], ["M7", 54.460, 5.500], ["M7", 63.100, 57.340], ["M7", 63.100, 51.580], ["M7", 54.460, 57.340], ["M7", 54.460, 51.580], ["M7", 63.100, 109.180], ["M7", 63.100, 103.420], ["M7", 63.100, 97.660], ["M7", 54.460, 109.180], ["M7", 54.460, 103.420], ["M7", 54.460, 97.660], ["M7", 63.100, 149.500], ["M7", 54.460, 149.500], ["M7", 114.940, 5.500], ["M7", 106.300, 5.500], ["M7", 114.940, 57.340], ["M7", 114.940, 51.580], ["M7", 106.300, 57.340], ["M7", 106.300, 51.580], ["M7", 114.940, 109.180], ["M7", 114.940, 103.420], ["M7", 114.940, 97.660], ["M7", 106.300, 109.180], ["M7", 106.300, 103.420], ["M7", 106.300, 97.660], ["M7", 114.940, 149.500], ["M7", 106.300, 149.500], ["M7", 166.780, 5.500], ["M7", 158.140, 5.500], ["M7", 166.780, 57.340], ["M7", 166.780, 51.580], ["M7", 158.140, 57.340], ["M7", 158.140, 51.580], ["M7", 166.780, 109.180], ["M7", 166.780, 103.420], ["M7", 166.780, 97.660], ["M7", 158.140, 109.180], ["M7", 158.140, 103.420], ["M7", 158.140, 97.660], ["M7", 166.780, 149.500], ["M7", 158.140, 149.500], ["M7", 215.740, 5.500], ["M7", 209.980, 5.500], ["M7", 204.220, 5.500], ["M7", 215.740, 57.340], ["M7", 215.740, 51.580], ["M7", 209.980, 57.340], ["M7", 209.980, 51.580], ["M7", 204.220, 57.340], ["M7", 204.220, 51.580], ["M7", 215.740, 109.180], ["M7", 215.740, 103.420], ["M7", 215.740, 97.660], ["M7", 209.980, 109.180], ["M7", 209.980, 103.420], ["M7", 209.980, 97.660], ["M7", 204.220, 109.180], ["M7", 204.220, 103.420], ["M7", 204.220, 97.660], ["M7", 215.740, 149.500], ["M7", 209.980, 149.500], ["M7", 204.220, 149.500]]
sources.VSS = [["M7", 39.420, 30.780], ["M7", 39.420, 22.140], ["M7", 33.660, 30.780], ["M7", 33.660, 22.140], ["M7", 27.900, 30.780], ["M7", 27.900, 22.140], ["M7", 39.420, 85.500], ["M7", 39.420, 79.740], ["M7", 39.420, 73.980], ["M7", 33.660, 85.500], ["M7", 33.660, 79.740], ["M7", 33.660, 73.980], ["M7", 27.900, 85.500], ["M7", 27.900, 79.740], ["M7", 27.900, 73.980], ["M7", 39.420, 131.580], ["M7", 39.420, 122.940], ["M7", 33.660, 131.580], ["M7", 33.660, 122.940], ["M7", 27.900, 131.580], ["M7", 27.900, 122.940], ["M7", 88.380, 30.780], ["M7", 88.380, 22.140], ["M7", 79.740, 30.780], ["M7", 79.740, 22.140], ["M7", 88.380, 85.500], ["M7", 88.380, 79.740], ["M7", 88.380, 73.980], ["M7", 79.740, 85.500], ["M7", 79.740, 79.740], ["M7", 79.740, 73.980], ["M7", 88.380, 131.580], ["M7", 88.380, 122.940], ["M7", 79.740, 131.580], ["M7", 79.740, 122.940], ["M7", 140.220, 30.780], ["M7", 140.220, 22.140], ["M7", 131.580, 30.780], ["M7", 131.580, 22.140], ["M7", 140.220, 85.500], ["M7", 140.220, 79.740], ["M7", 140.220, 73.980], ["M7", 131.580, 85.500], ["M7", 131.580, 79.740], ["M7", 131.580, 73.980], ["M7", 140.220, 131.580], ["M7", 140.220, 122.940], ["M7", 131.580, 131.580], ["M7", 131.580, 122.940], ["M7", 192.060, 30.780], ["M7", 192.060, 22.140], ["M7", 186.300, 30.780], ["M7", 186.300, 22.140], ["M7", 180.540, 30.780], ["M7", 180.540, 22.140], ["M7", 192.060, 85.500], ["M7", 192.060, 79.740], ["M7", 192.060, 73.980], ["M7", 186.300, 85.500], ["M7", 186.300, 79.740], ["M7", 186.300, 73.980], ["M7", 180.540, 85.500], ["M7", 180.540, 79.740], ["M7", 180.540, 73.980], ["M7", 192.060, 131.580], ["M7", 192.060, 122.940], ["M7", 186.300, 131.580], ["M7", 186.300, 122.940], ["M7", 180.540, 131.580], ["M7", 180.540, 122.940]]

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
