include = ["signoff/cabac_enc.limits.toml", "signoff/cabac_enc.common.toml"]

# The design is the patched copy that make eco-sources writes, with its own design.json. Give another copy
# with -D source=FOLDER.
design = "$design"

[vars]
source = "build/eco/src"
design = "$source/design.json"
netlist = "build/eco/synth/cabac_enc.v"
start = "build/layout/results/asap7/cabac_enc/base/6_final"
layout = "build/layout/results/asap7/cabac_enc/rc_rows/6_final"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# METAL-ONLY CHANGE
# The routed release 1.1 database is the start. Cells, their places and sizes, pins, ports, outline and
# the clock tree stay. The changed nets are routed on M2 to M4 with pin access on M1; the nets rerouted
# whole lose their old wires on M5 and M6, so only V6 and above are held unchanged.
[frozen]
start = "$start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.2 is a metal-only ECO on the spare cells of release 1.1"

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

# The patch changes the pins of 26 nets: 14 new and 12 that gain or lose pins. No other net may move.
[[goal]]
figure = "nets_rerouted"
max = 26

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["$source/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["$source/rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["$source/rtl/models/fakeram_256x64.sv"]
