include = "signoff/cabac_enc.limits.toml"
design = "$design"
related_clocks = [["core_clk", "ctl_clk"]]

[vars]
design = "design.json"
netlist = "build/synth/cabac_enc.v"
layout = "build/layout/results/asap7/cabac_enc/base/6_final"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit has a typical view of each SRAM only. The run-time copies drop its placeholder power, so that the
# specification's macro power is counted once.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite accesses are whole words, so the byte strobes and the two low address bits are not decoded (ERLANGEN-CABAC interface, control clock domain)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"

# MUTANTS
# The SRAM models find a same-address read and write by simulation time, which the mutant flow's
# reading of the RTL drops, so they are simulated as written.
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural macro model; its collision check uses simulation time"

[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural macro model; its collision check uses simulation time"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural macro model, not design logic"
