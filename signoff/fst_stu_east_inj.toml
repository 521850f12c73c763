# ----------------------------------------------------------------------------
# fst_stu_east_inj.toml : statistics unit partition with error injection, east revision
# ----------------------------------------------------------------------------
include = ["signoff/fst_stu.limits.toml", "eco/inj/frozen/fst_stu_east_inj.toml"]
design = "designs/fst_stu_inj.json"

[files]
synth = "build/inj/base/fst_stu/synth/netlist.v"
def = "build/inj/east/fst_stu/final.def"
gds = "build/inj/east/fst_stu/final.gds"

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

[[goal]]
figure = "die_area_um2"               # east outline, 37.26 x 298.89 um, STU at 56% utilization
max = 11137

# The layout that the ECO starts from is the released one: its routed DEF and
# netlist match the checksums committed with the release
[[rebuilt]]
committed = "eco/inj/released/fst_stu_east_inj.md5"
built = "build/inj/east/fst_stu/released.md5"

# The cells that the ECO removed and the registers that it added, as the
# stage recorded them
[[rebuilt]]
committed = "eco/inj/frozen/fst_stu_east_inj.toml"
built = "build/inj/east/fst_stu/frozen.toml"
