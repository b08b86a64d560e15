include = ["signoff/cabac_enc_compact.limits.toml", "signoff/cabac_enc.common.toml", "signoff/cabac_enc_compact.bumps.toml"]
design = "$design"

[vars]
design = "design_compact.json"
netlist = "build/compact/synth/cabac_enc.v"
layout = "build/compact/layout/results/asap7/cabac_enc/base/6_final"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# MODES
# The constraints take the periods of the grade that CABAC_GRADE names.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CABAC_GRADE = "850mhz" }

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]
vars = { CABAC_GRADE = "850mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CABAC_GRADE = "850mhz" }

# MACROS
# The kit has a typical view of each SRAM only. The run-time copies drop its placeholder power, so that the
# specification's macro power is counted once.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/compact/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/compact/views/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# The 64x64 model finds a same-address read and write by simulation time, which the mutant flow's reading of the
# RTL drops, so it is simulated as written (the other models' entries are in the common file).
[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural macro model; its collision check uses simulation time"

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/compact/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

# COMPACT DERIVATIVE
# The outline must fit a slot of 172.000 x 122.000 um (at most 20,984 um2). The derivative keeps 40 ps of setup
# and 10 ps of hold, and release 1.3's bounds on standard-cell power under the workload and on cell area, spare
# cells included.
[[goal]]
figure = "die_area_um2"
max = 20984.0

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.39

[[goal]]
figure = "cell_area_um2"
max = 9600.0
