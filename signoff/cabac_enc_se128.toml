include = ["signoff/cabac_enc_se128.limits.toml", "signoff/cabac_enc.common.toml", "signoff/cabac_enc.bumps.toml"]
design = "$design"

[vars]
design = "design_se128.json"
netlist = "build/se128/synth/cabac_enc.v"
layout = "build/se128/layout/results/asap7/cabac_enc/base/6_final"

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
# Every record FIFO and context store is a 128x64 register file here. The run-time copies of the kit's typical
# views drop their placeholder power, so that the specification's macro power is counted once.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/se128/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/se128/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.sv"]

# 128-RECORD DERIVATIVE
# The 850 MHz grade's own goals: 40 ps of setup and 10 ps of hold, release 1.3's bounds on standard-cell power
# under the workload and on cell area, spare cells included.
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
