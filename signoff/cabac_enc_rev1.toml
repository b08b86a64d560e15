include = ["signoff/cabac_enc_rev1.limits.toml", "signoff/cabac_enc.common.toml", "signoff/cabac_enc.bumps.toml"]

# The design is the patched copy that make eco-sources writes, with its own design.json. Give another copy
# with -D source=FOLDER.
design = "$design"

[vars]
source = "build/eco/src"
design = "$source/design.json"
netlist = "build/eco/synth/cabac_enc.v"
start = "build/layout/results/asap7/cabac_enc/base/6_final"
layout = "build/layout/results/asap7/cabac_enc/rev1/6_final"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# METAL-ONLY CHANGE
# The routed base database of the 850 MHz grade is the start. Cells, their places and sizes, pins, ports,
# outline and the clock tree stay. The changed nets are routed on M2 to M4 with pin access on M1, so every
# layer from V4 up is held.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "revision 1 is a metal-only ECO on the spare cells of the 850 MHz grade's routed base layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the pins of four nets: the new output of the spare AO22, the two nets that it takes as
# inputs (one of which loses the read-data mux pin that the new net takes over), and the cluster's tie net,
# which loses the two inputs that the gate now uses.
[[goal]]
figure = "nets_rerouted"
max = 4

# MODES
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
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["$source/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["$source/rtl/models/fakeregfile_64x64.sv"]

# The 64x64 model finds a same-address read and write by simulation time, which the mutant flow's reading of the
# RTL drops, so it is simulated as written (the other models' entries are in the common file).
[[mutants.keep]]
module = "fakeregfile_64x64"
reason = "behavioural macro model; its collision check uses simulation time"

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["$source/rtl/models/fakeram_256x64.sv"]

# REVISION 1 GOALS
# At least 40 ps of setup and 10 ps of hold in every mode, and release 1.3's bounds on standard-cell power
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
