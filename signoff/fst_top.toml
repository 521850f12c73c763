# ----------------------------------------------------------------------------
# fst_top.toml : top-level sign-off configuration
# ----------------------------------------------------------------------------
include = ["signoff/fst_top.limits.toml", "signoff/fst_top.feeds.toml"]
design = "design.json"

[files]
synth = "build/fst_top/synth/netlist.v"
def = "build/fst_top/final.def"
gds = "build/fst_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_top.shift.sdc"]

# Partitions, each by its abstract and one timing view per corner
[[macro]]
name = "fst_su"
lef = "build/fst_top/abstract/fst_su.lef"
gds = "build/fst_su/final.gds"
lib = { slow = "build/fst_top/abstract/fst_su_SS.lib", fast = "build/fst_top/abstract/fst_su_FF.lib" }

[[macro]]
name = "fst_stu"
lef = "build/fst_top/abstract/fst_stu.lef"
gds = "build/fst_stu/final.gds"
lib = { slow = "build/fst_top/abstract/fst_stu_SS.lib", fast = "build/fst_top/abstract/fst_stu_FF.lib" }

# The SRAM inside both partitions, by the run-time copy of its view
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/platform/fakeregfile_128x64.lib"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first global placement, and scan_out carries the partitions' chains through port buffers"
