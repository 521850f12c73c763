# ----------------------------------------------------------------------------
# fst_top_inj.toml : top level with error injection
# ----------------------------------------------------------------------------
include = ["signoff/fst_top.limits.toml", "signoff/fst_top.feeds.toml", "eco/inj/frozen/fst_top_inj.toml"]
design = "designs/fst_top_inj.json"

[files]
synth = "build/inj/base/fst_top/synth/netlist.v"
def = "build/inj/base/fst_top/layout/final.def"
gds = "build/inj/base/fst_top/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_top.shift.sdc"]

# Ports that the locked limits leave out, held to the constraints' budgets:
# scan, test, clock and reset ports in func, and every port in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# Partitions, each by the abstract, timing views and GDS that the top's
# layout was made with (make top-abstract copies them from the partitions)
[[macro]]
name = "fst_su"
lef = "build/inj/base/fst_top/abstract/fst_su.lef"
gds = "build/inj/base/fst_top/abstract/fst_su.gds"
lib = { slow = "build/inj/base/fst_top/abstract/fst_su_SS.lib", typical = "build/inj/base/fst_top/abstract/fst_su_TT.lib", fast = "build/inj/base/fst_top/abstract/fst_su_FF.lib" }

[[macro]]
name = "fst_stu"
lef = "build/inj/base/fst_top/abstract/fst_stu.lef"
gds = "build/inj/base/fst_top/abstract/fst_stu.gds"
lib = { slow = "build/inj/base/fst_top/abstract/fst_stu_SS.lib", typical = "build/inj/base/fst_top/abstract/fst_stu_TT.lib", fast = "build/inj/base/fst_top/abstract/fst_stu_FF.lib" }

# The SRAM inside both partitions, by the run-time copy of its view
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/platform/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first global placement, and scan_out carries the partitions' chains through port buffers"

[[coverage.exclude]]
module = "fst_su"
text = ["in_op_q == OP_NOP) ? SLOT_IDLE"]
reason = "the top sends a stateful unit an update slot only with an op other than NOP, and an idle slot otherwise"

[[coverage.exclude]]
module = "fst_su_cfg"
text = ["default: window_rdata = '0;"]
reason = "the top reads a stateful unit only at its reset values, entry-read holding registers, TIME_LO, TIME_HI, profiles and ERR_INJECT, which is read beside the mux, so no read reaches another window address"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the bridge takes a transfer on psel without its setup phase, and the registers are words, decoded from paddr[11:2]"

# Crossings between the APB clock and the core clock, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req_q", "u_reg_port.ack_q", "u_reg_port.ready_q"]
reason = "the bridge's request, and the port's acknowledge and ready state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write_q", "u_apb_bridge.hold_addr_q", "u_apb_bridge.hold_wdata_q"]
reason = "held by the bridge while its request is high; the port copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_q", "u_reg_port.err_q"]
reason = "held by the port while its acknowledge is high; the bridge takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_q"]
reason = "the core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_bridge.u_reset_sync.stage1_q"]
reason = "the APB reset, asserted asynchronously and released through its synchronizer"

# Die pin file of the ECO'd top's hand-off, committed for integration. Its
# header names the ECO'd layout; the project's pin match holds every pin
# to the released product's committed pin file
[[rebuilt]]
committed = "handoff/fst_top.base_inj.pins.csv"
built = "build/handoff/base_inj/fst_top/fst_top.pins.csv"

# The layout that the ECO starts from is the released one: its routed DEF and
# netlist match the checksums committed with the release
[[rebuilt]]
committed = "eco/inj/released/fst_top_inj.md5"
built = "build/inj/base/fst_top/released.md5"

# The cells that the ECO removed and the registers that it added, as the
# stage recorded them
[[rebuilt]]
committed = "eco/inj/frozen/fst_top_inj.toml"
built = "build/inj/base/fst_top/frozen.toml"
