related_clocks = [["core_clk", "ctl_clk"]]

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
module = "fakeram_256x64"
reason = "behavioural macro model, not design logic"
