# ----------------------------------------------------------------------------
# fst_su.toml : stateful unit partition sign-off configuration
# ----------------------------------------------------------------------------
include = "signoff/fst_su.limits.toml"
design = "designs/fst_su.json"

[files]
synth = "build/fst_su/synth/netlist.v"
def = "build/fst_su/final.def"
gds = "build/fst_su/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fst_su.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fst_su.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/platform/fakeregfile_128x64.lib"
model = ["rtl/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
