include = "signoff/cabac_enc.limits.toml"
related_clocks = [["core_clk", "ctl_clk"]]

# The design is the patched copy that make eco-sources writes, with its own design.json. Give another copy
# with -D source=FOLDER.
design = "$design"

[vars]
source = "build/eco/src"
design = "$source/design.json"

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
