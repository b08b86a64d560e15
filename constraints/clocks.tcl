# CLOCKS
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]

# ctl_clk is divided by two from the source of core_clk, so its rising edges fall on every other core_clk
# rising edge. Both clocks are timed together as one synchronous system.
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 [expr {$ctl_period / 2.0}]] [get_ports ctl_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so they get twice the cells' derate. The 128-record
# derivative carries no 64x64 macro and its timing loads no view of it, so a master without a view is skipped
# (an empty list would set the derate on every cell).
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    set sram_views [get_lib_cells -quiet */$macro]
    if {[llength $sram_views] == 0} {
        continue
    }
    set_timing_derate -early 0.90 -cell_delay $sram_views
    set_timing_derate -late 1.10 -cell_delay $sram_views
}
