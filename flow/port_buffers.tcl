# INPUT PORT BUFFERS NEAR THEIR PINS
# Timing-driven placement pulls a port buffer towards its loads. The hand-off models lump the port net into the
# pin, so a long one makes the pin's hold pessimistic by the driver's delay into the rest of the net (25.5 ps on
# cx_data[30] in the 128-record derivative, over the 25 ps allowed). A buffer farther than PORT_BUFFER_REACH
# (um) from its pin moves back towards it to that distance, and detailed placement legalizes it.
set reach_um $::env(PORT_BUFFER_REACH)
set reach [ord::microns_to_dbu $reach_um]
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match input* [$buffer getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $pin_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $pin_y}]
    set distance [expr {abs($dx) + abs($dy)}]
    if {$distance <= $reach} {
        continue
    }
    set scale [expr {double($reach) / $distance}]
    set x [expr {round($pin_x + $dx * $scale - [$box getDX] / 2.0)}]
    set y [expr {round($pin_y + $dy * $scale - [$box getDY] / 2.0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "Port buffer %s of %s moved from %.1f to %.1f um of its pin" [$buffer getName] [$bterm getName] \
        [ord::dbu_to_microns $distance] $reach_um]
    incr moved
}
puts "Port buffers: $moved moved to within $reach_um um of their pins"
