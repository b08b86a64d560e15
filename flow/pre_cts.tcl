# CLOCK WIRES
# The tree routes on M4 and above, so its wires are estimated at M5's values. The platform's clock figure
# of 51 ohm/um is nearly three times M5's, and would make the tree deeper than it needs to be.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their registers.
# Their clock pins are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "SRAM clocks: [llength $::sram_clock_pins] pins taken off their nets for the tree"
