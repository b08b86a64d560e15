related_clocks = [["core_clk", "ctl_clk"]]

# POWER
# The drop analysis is fed at the bump pads alone, at points along each M9 strap under a pad of its net.
# flow/power_sources.tcl writes them from the routed database (make layout-power-sources). They follow the
# bump array, so they must be written again whenever the outline changes.
[power]
sources.VDD = [
    ["M9", 71.160, 69.650],
    ["M9", 71.160, 73.650],
    ["M9", 71.160, 77.650],
    ["M9", 71.160, 81.650],
    ["M9", 63.160, 69.650],
    ["M9", 63.160, 73.650],
    ["M9", 63.160, 77.650],
    ["M9", 63.160, 81.650],
    ["M9", 167.160, 69.650],
    ["M9", 167.160, 73.650],
    ["M9", 167.160, 77.650],
    ["M9", 167.160, 81.650],
    ["M9", 159.160, 69.650],
    ["M9", 159.160, 73.650],
    ["M9", 159.160, 77.650],
    ["M9", 159.160, 81.650],
    ["M9", 23.160, 120.228],
    ["M9", 23.160, 125.382],
    ["M9", 15.160, 120.228],
    ["M9", 15.160, 125.382],
    ["M9", 119.160, 120.228],
    ["M9", 119.160, 125.382],
    ["M9", 111.160, 120.228],
    ["M9", 111.160, 125.382],
]
sources.VDD_SW = [
    ["M9", 23.160, 19.650],
    ["M9", 23.160, 23.650],
    ["M9", 23.160, 27.650],
    ["M9", 23.160, 31.650],
    ["M9", 15.160, 19.650],
    ["M9", 15.160, 23.650],
    ["M9", 15.160, 27.650],
    ["M9", 15.160, 31.650],
    ["M9", 119.160, 19.650],
    ["M9", 119.160, 23.650],
    ["M9", 119.160, 27.650],
    ["M9", 119.160, 31.650],
    ["M9", 111.160, 19.650],
    ["M9", 111.160, 23.650],
    ["M9", 111.160, 27.650],
    ["M9", 111.160, 31.650],
]
sources.VSS = [
    ["M9", 67.160, 19.650],
    ["M9", 67.160, 23.650],
    ["M9", 67.160, 27.650],
    ["M9", 67.160, 31.650],
    ["M9", 59.160, 19.650],
    ["M9", 59.160, 23.650],
    ["M9", 59.160, 27.650],
    ["M9", 59.160, 31.650],
    ["M9", 171.160, 19.650],
    ["M9", 171.160, 23.650],
    ["M9", 171.160, 27.650],
    ["M9", 171.160, 31.650],
    ["M9", 163.160, 19.650],
    ["M9", 163.160, 23.650],
    ["M9", 163.160, 27.650],
    ["M9", 163.160, 31.650],
    ["M9", 19.160, 69.650],
    ["M9", 19.160, 73.650],
    ["M9", 19.160, 77.650],
    ["M9", 19.160, 81.650],
    ["M9", 11.160, 69.650],
    ["M9", 11.160, 73.650],
    ["M9", 11.160, 77.650],
    ["M9", 11.160, 81.650],
    ["M9", 123.160, 69.650],
    ["M9", 123.160, 73.650],
    ["M9", 123.160, 77.650],
    ["M9", 123.160, 81.650],
    ["M9", 115.160, 69.650],
    ["M9", 115.160, 73.650],
    ["M9", 115.160, 77.650],
    ["M9", 115.160, 81.650],
    ["M9", 67.160, 120.805],
    ["M9", 59.160, 120.805],
    ["M9", 171.160, 120.805],
    ["M9", 163.160, 120.805],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite accesses are whole words, so the byte strobes and the two low address bits are not decoded (ERLANGEN-CABAC interface, control clock domain)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is always 0 (ERLANGEN-CABAC interface, registers)"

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
