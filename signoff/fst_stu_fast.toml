# ----------------------------------------------------------------------------
# fst_stu_fast.toml : statistics unit partition sign-off configuration, 1.1 GHz grade
# ----------------------------------------------------------------------------
include = "signoff/fst_stu_fast.limits.toml"
design = "designs/fst_stu_fast.json"

[files]
synth = "build/fast/fst_stu/synth/netlist.v"
def = "build/fast/fst_stu/final.def"
gds = "build/fast/fst_stu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_stu_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_stu_fast.shift.sdc"]

# Partition port budgets: 545 ps outside of the 0.909 ns stage, from the mean
# clock arrival, driven and loaded as by the top's registers and buffers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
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
