include = ["signoff/cabac_enc_1ghz.limits.toml", "signoff/cabac_enc.common.toml", "signoff/cabac_enc.bumps.toml"]
design = "$design"

[vars]
design = "design_1ghz.json"
netlist = "build/1ghz/synth/cabac_enc.v"
layout = "build/1ghz/layout/results/asap7/cabac_enc/base/6_final"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# MODES
# The constraints take the periods of the grade that CABAC_GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CABAC_GRADE = "1ghz" }

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]
vars = { CABAC_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CABAC_GRADE = "1ghz" }

# MACROS
# The kit has a typical view of each SRAM only. The run-time copies drop its placeholder power, so that the
# specification's macro power is counted once.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/1ghz/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/1ghz/views/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# The 64x64 model finds a same-address read and write by simulation time, which the mutant flow's reading of the
# RTL drops, so it is simulated as written (the other models' entries are in the common file).
[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural macro model; its collision check uses simulation time"

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/1ghz/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

# 1 GHZ GRADE
# core_clk at 1,000 ps and ctl_clk at 2,000 ps, with at least 25 ps of setup and 10 ps of hold kept, and the
# grade's bounds on standard-cell power under the workload and on cell area, spare cells included.
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.8

[[goal]]
figure = "cell_area_um2"
max = 10300.0
