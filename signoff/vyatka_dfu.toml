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
sources.VDD = [["M9", 28.080, 25.000], ["M9", 18.080, 25.000], ["M9", 28.080, 75.000], ["M9", 18.080, 75.000], ["M9", 28.080, 125.000], ["M9", 18.080, 125.000], ["M9", 28.080, 175.000], ["M9", 18.080, 175.000], ["M9", 78.080, 25.000], ["M9", 68.080, 25.000], ["M9", 78.080, 75.000], ["M9", 68.080, 75.000], ["M9", 78.080, 125.000], ["M9", 68.080, 125.000], ["M9", 78.080, 175.000], ["M9", 68.080, 175.000], ["M9", 128.080, 25.000], ["M9", 118.080, 25.000], ["M9", 128.080, 75.000], ["M9", 118.080, 75.000], ["M9", 128.080, 125.000], ["M9", 118.080, 125.000], ["M9", 128.080, 175.000], ["M9", 118.080, 175.000], ["M9", 178.080, 25.000], ["M9", 168.080, 25.000], ["M9", 178.080, 75.000], ["M9", 168.080, 75.000], ["M9", 228.080, 25.000], ["M9", 218.080, 25.000], ["M9", 228.080, 75.000], ["M9", 218.080, 75.000]]
sources.VSS = [["M9", 43.080, 37.500], ["M9", 33.080, 37.500], ["M9", 43.080, 87.500], ["M9", 33.080, 87.500], ["M9", 43.080, 137.500], ["M9", 33.080, 137.500], ["M9", 43.080, 187.500], ["M9", 33.080, 187.500], ["M9", 93.080, 37.500], ["M9", 83.080, 37.500], ["M9", 93.080, 87.500], ["M9", 83.080, 87.500], ["M9", 93.080, 137.500], ["M9", 83.080, 137.500], ["M9", 93.080, 187.500], ["M9", 83.080, 187.500], ["M9", 143.080, 37.500], ["M9", 133.080, 37.500], ["M9", 143.080, 87.500], ["M9", 133.080, 87.500], ["M9", 143.080, 137.500], ["M9", 133.080, 137.500], ["M9", 143.080, 187.500], ["M9", 133.080, 187.500], ["M9", 193.080, 37.500], ["M9", 183.080, 37.500], ["M9", 193.080, 87.500], ["M9", 183.080, 87.500], ["M9", 243.080, 37.500], ["M9", 233.080, 37.500], ["M9", 243.080, 87.500], ["M9", 233.080, 87.500]]

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where chain 15 passes from core_clk to reg_clk flops"

[[allow]]
what = "unread_input"
names = ["spot_tdata[20]", "spot_tdata[21]", "spot_tdata[22]", "spot_tdata[23]", "spot_tdata[24]", "spot_tdata[25]", "spot_tdata[26]", "spot_tdata[27]", "spot_tdata[28]", "spot_tdata[29]", "spot_tdata[30]", "spot_tdata[31]"]
reason = "spot_tdata bits 31 to 20 carry nothing: the interface defines the spot word as depth in bits 15 to 0 and confidence in bits 19 to 16, and the rest is ignored"
