# ----------------------------------------------------------------------------
# fst_su_inj.toml : stateful unit partition with error injection
# ----------------------------------------------------------------------------
include = ["signoff/fst_su.limits.toml", "eco/inj/frozen/fst_su_inj.toml"]
design = "designs/fst_su_inj.json"

[files]
synth = "build/inj/base/fst_su/synth/netlist.v"
def = "build/inj/base/fst_su/final.def"
gds = "build/inj/base/fst_su/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_su.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_su.shift.sdc"]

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
reason = "the stateful unit holds no test-only logic; the port keeps the partitions' scan interface alike"

[[coverage.exclude]]
module = "fst_su"
text = ["in_op_q == OP_NOP) ? SLOT_IDLE"]
reason = "the top sends a stateful unit an update slot only with an op other than NOP, and an idle slot otherwise"

[[coverage.exclude]]
module = "fst_su_cfg"
text = ["default: window_rdata = '0;"]
reason = "the top reads a stateful unit only at its reset values, entry-read holding registers, TIME_LO, TIME_HI, profiles and ERR_INJECT, which is read beside the mux, so no read reaches another window address"

# The layout that the ECO starts from is the released one: its routed DEF and
# netlist match the checksums committed with the release
[[rebuilt]]
committed = "eco/inj/released/fst_su_inj.md5"
built = "build/inj/base/fst_su/released.md5"

# The cells that the ECO removed and the registers that it added, as the
# stage recorded them
[[rebuilt]]
committed = "eco/inj/frozen/fst_su_inj.toml"
built = "build/inj/base/fst_su/frozen.toml"
