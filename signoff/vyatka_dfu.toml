include = "signoff/vyatka_dfu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vyatka_dfu.v"
def = "build/final/vyatka_dfu.def"
gds = "build/final/vyatka_dfu.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken into core_clk by its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken into reg_clk by its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_reg_bridge.cross_ack", "u_reg_core_registers.irq"]
reason = "register-port request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we", "u_reg_port.cross_addr", "u_reg_port.cross_wdata", "u_reg_bridge.cross_rdata"]
reason = "register-port words, held stable from the request until its synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are added after synthesis, in the floorplan and after global placement"

[power]
# feed points: the M9 straps under each 16 um bump pad, one bump of each rail every 50 um
sources.VDD = [["M9", 29.580, 25.000], ["M9", 24.580, 25.000], ["M9", 19.580, 25.000], ["M9", 29.580, 75.000], ["M9", 24.580, 75.000], ["M9", 19.580, 75.000], ["M9", 29.580, 125.000], ["M9", 24.580, 125.000], ["M9", 19.580, 125.000], ["M9", 29.580, 175.000], ["M9", 24.580, 175.000], ["M9", 19.580, 175.000], ["M9", 79.580, 25.000], ["M9", 74.580, 25.000], ["M9", 69.580, 25.000], ["M9", 79.580, 75.000], ["M9", 74.580, 75.000], ["M9", 69.580, 75.000], ["M9", 79.580, 125.000], ["M9", 74.580, 125.000], ["M9", 69.580, 125.000], ["M9", 79.580, 175.000], ["M9", 74.580, 175.000], ["M9", 69.580, 175.000], ["M9", 129.580, 25.000], ["M9", 124.580, 25.000], ["M9", 119.580, 25.000], ["M9", 129.580, 75.000], ["M9", 124.580, 75.000], ["M9", 119.580, 75.000], ["M9", 129.580, 125.000], ["M9", 124.580, 125.000], ["M9", 119.580, 125.000], ["M9", 129.580, 175.000], ["M9", 124.580, 175.000], ["M9", 119.580, 175.000], ["M9", 179.580, 25.000], ["M9", 174.580, 25.000], ["M9", 169.580, 25.000], ["M9", 179.580, 75.000], ["M9", 174.580, 75.000], ["M9", 169.580, 75.000], ["M9", 229.580, 25.000], ["M9", 224.580, 25.000], ["M9", 219.580, 25.000], ["M9", 229.580, 75.000], ["M9", 224.580, 75.000], ["M9", 219.580, 75.000]]
sources.VSS = [["M9", 42.080, 37.500], ["M9", 37.080, 37.500], ["M9", 32.080, 37.500], ["M9", 42.080, 87.500], ["M9", 37.080, 87.500], ["M9", 32.080, 87.500], ["M9", 42.080, 137.500], ["M9", 37.080, 137.500], ["M9", 32.080, 137.500], ["M9", 42.080, 187.500], ["M9", 37.080, 187.500], ["M9", 32.080, 187.500], ["M9", 92.080, 37.500], ["M9", 87.080, 37.500], ["M9", 82.080, 37.500], ["M9", 92.080, 87.500], ["M9", 87.080, 87.500], ["M9", 82.080, 87.500], ["M9", 92.080, 137.500], ["M9", 87.080, 137.500], ["M9", 82.080, 137.500], ["M9", 92.080, 187.500], ["M9", 87.080, 187.500], ["M9", 82.080, 187.500], ["M9", 142.080, 37.500], ["M9", 137.080, 37.500], ["M9", 132.080, 37.500], ["M9", 142.080, 87.500], ["M9", 137.080, 87.500], ["M9", 132.080, 87.500], ["M9", 142.080, 137.500], ["M9", 137.080, 137.500], ["M9", 132.080, 137.500], ["M9", 142.080, 187.500], ["M9", 137.080, 187.500], ["M9", 132.080, 187.500], ["M9", 192.080, 37.500], ["M9", 187.080, 37.500], ["M9", 182.080, 37.500], ["M9", 192.080, 87.500], ["M9", 187.080, 87.500], ["M9", 182.080, 87.500], ["M9", 242.080, 37.500], ["M9", 237.080, 37.500], ["M9", 232.080, 37.500], ["M9", 242.080, 87.500], ["M9", 237.080, 87.500], ["M9", 232.080, 87.500]]

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where chain 15 passes from core_clk to reg_clk flops"

[[allow]]
what = "unread_input"
names = ["spot_tdata[20]", "spot_tdata[21]", "spot_tdata[22]", "spot_tdata[23]", "spot_tdata[24]", "spot_tdata[25]", "spot_tdata[26]", "spot_tdata[27]", "spot_tdata[28]", "spot_tdata[29]", "spot_tdata[30]", "spot_tdata[31]"]
reason = "spot_tdata bits 31 to 20 carry nothing: the interface defines the spot word as depth in bits 15 to 0 and confidence in bits 19 to 16, and the rest is ignored"

[[rebuilt]]
committed = "views/vyatka_dfu.lef"
built = "build/views/vyatka_dfu.lef"

[[rebuilt]]
committed = "views/vyatka_dfu_ss.lib"
built = "build/views/vyatka_dfu_ss.lib"

[[rebuilt]]
committed = "views/vyatka_dfu_ff.lib"
built = "build/views/vyatka_dfu_ff.lib"

[[rebuilt]]
committed = "views/vyatka_dfu_pins.rst"
built = "build/views/vyatka_dfu_pins.rst"
