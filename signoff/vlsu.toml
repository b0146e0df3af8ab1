include = ["signoff/vlsu.limits.toml", "signoff/vlsu_feed_points.toml"]
design = "designs/vlsu.json"

[files]
synth = "build/vlsu/synth.v"
def = "build/vlsu/final.def"
gds = "build/vlsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu.sdc"]

# the other pins in func: clocks, resets and the scan pins, which get the register-file ports' budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "vlsu_bank"
lef = "build/vlsu_bank/views/vlsu_bank.lef"
gds = "build/vlsu_bank/final.gds"
lib = { slow = "build/vlsu_bank/views/vlsu_bank_ss.lib", typical = "build/vlsu_bank/views/vlsu_bank_tt.lib", fast = "build/vlsu_bank/views/vlsu_bank_ff.lib" }

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["views/sim/thermal_droop_sensor.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["views/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["views/sim/fakeregfile_64x64.v"]

# the register map's fields are at most 8 bits wide and word aligned
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr bits 1:0 and reg_wdata bits 31:8 are ignored, as the interface specification's register port states"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at its pin and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.cross_request", "u_register_file.cross_acknowledge"]
modes = ["func"]
reason = "the register handshake's request and acknowledge cross between clk_reg and clk through vlsu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.cross_address", "u_register_block.cross_write", "u_register_block.cross_wdata", "u_register_file.cross_rdata"]
modes = ["func"]
reason = "address, write flag and data are held while the request or acknowledge that qualifies them passes its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The supply enters on the M9 straps at the chip's bumps, one a rail every 50 um both ways, VSS offset by
# 25 um, each a 16 um pad that feeds the straps of its rail beneath it every 2 um. The strap coordinates
# come from the top's grid, so flow/vlsu/feed_points.py writes the points
# into signoff/vlsu_feed_points.toml, and make vlsu-feed-points checks that copy against the grid. The
# sensor's 3 mW is its Liberty leakage, and each partition's power, with its memories, is its own run's.
[power]
mode = "func"
