include = ["signoff/afs.limits.toml", "signoff/afs_power.toml"]
design = "eco/droop_seen.json"
# About 125,000 cells after routing: every tool gets four times its time-out.
patience = 4

[files]
synth = "build/droop_seen/synth/results/1_2_yosys.v"
odb = "build/droop_seen/results/6_final.odb"
gds = "build/droop_seen/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["build/droop_seen/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/droop_seen/src/tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/droop_seen/src/tb/models/fakeram_256x128.v"]

[[macro]]
name = "td_sensor"
lef = "views/td_sensor.lef"
lib = { slow = "views/td_sensor_ss.lib", typical = "views/td_sensor_tt.lib", fast = "views/td_sensor_ff.lib" }
model = ["build/droop_seen/src/tb/models/td_sensor_model.sv"]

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
sdc = ["build/droop_seen/src/constraints/afs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/droop_seen/src/constraints/afs_shift.sdc"]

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

# ECO
# The base's final database is the start. Only the five new flops join the
# clock tree; no base cell moves, and the outline, ports and pins stay.
[frozen]
start = "build/afs/results/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["u_regs.u_droop_sync.stage*", "u_regs.status*3*", "u_regs.droop_open*", "u_regs.frame_droop*"]
reason = "the flops of the droop records join leaves of the ungated register clock (doc/plan.rst, section ECO droop_seen)"

# GOALS
# Set before the ECO's run from the patch: synthesized alone, the register
# unit grows from 808 to 825 cells, so the ECO may add at most twice 17.
[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The stage's first session adds 17 nets and changes 18 of the base's.
[[goal]]
figure = "nets_rerouted"
max = 35
