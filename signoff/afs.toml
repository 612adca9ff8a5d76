include = ["signoff/afs.limits.toml", "signoff/afs_power.toml"]
design = "design.json"
# About 125,000 cells after routing: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/afs/results/1_2_yosys.v"
odb = "build/afs/results/6_final.odb"
gds = "build/afs/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "td_sensor"
lef = "views/td_sensor.lef"
lib = { slow = "views/td_sensor_ss.lib", typical = "views/td_sensor_tt.lib", fast = "views/td_sensor_ff.lib" }
model = ["tb/models/td_sensor_model.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["af_result_o[85]"]
reason = "the top bit of the four-bit slot index, which is always 0 with six slots (FUXIAN-AFS ports and registers, section Tracker and AF result)"

[[allow]]
what = "unread_input"
names = ["reg_wdata_i[21]", "reg_wdata_i[22]", "reg_wdata_i[23]", "reg_wdata_i[24]", "reg_wdata_i[25]", "reg_wdata_i[26]", "reg_wdata_i[27]", "reg_wdata_i[28]", "reg_wdata_i[29]", "reg_wdata_i[30]", "reg_wdata_i[31]"]
reason = "write data above bit 20, which no register holds: the widest writable field is MIN_SIZE[20:0] (section Register port)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/afs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afs_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset from outside, taken by the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.sample_clk"]
stages = 3
reason = "the sensor's 50 MHz sample clock, asynchronous to clk, taken as data by a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sensor.temp_code", "u_sensor.droop_code"]
reason = "codes held stable from 5 ns after each strobe, captured on the synchronized strobe no earlier than 6.2 ns after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.droop_alarm"]
stages = 2
reason = "the sensor's droop alarm, asynchronous to clk, taken for the droop records by a two-stage synchronizer; the port droop_alarm_o keeps the unregistered alarm"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement"
