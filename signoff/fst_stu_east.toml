# ----------------------------------------------------------------------------
# fst_stu_east.toml : east statistics unit sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/fst_stu.limits.toml"
design = "designs/fst_stu.json"

[files]
synth = "build/fst_stu/synth/netlist.v"
def = "build/east/fst_stu/final.def"
gds = "build/east/fst_stu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_stu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_stu.shift.sdc"]

# Partition port budgets: 600 ps outside of the 1 ns stage, from the mean
# clock arrival, driven and loaded as by the top's registers and buffers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/platform/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the statistics unit holds no test-only logic; the port keeps the partitions' scan interface alike"

# The east revision is laid out again from the base's netlist in a die 61
# sites narrower, with the west pins in place and qm_out in its order
[frozen]
start = "build/fst_stu/final.def"
keep = ["logic", "pin_order"]
except = ["g_lane*.u_table.read_data_q*", "g_lane*.u_table.result_data_q*", "g_lane*.u_table.read_error_q*"]
reason = "the base's repair after the clock tree rebuilt the decode and update logic in front of these registers (314 remap cells, 454 registers and macro pins), which the east run's repair left as synthesized; equiv and rtl prove both equal to the RTL"

[[goal]]
figure = "die_area_um2"               # east outline, 37.26 x 298.89 um, STU at 56% utilization
max = 11137
