read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set step 4.0

# FEED POINTS UNDER THE BUMPS
# Each supply pin on M9 is the part of a strap that lies under a bump pad of its net. Points run along the
# middle of the strap every few microns, so that the drop analysis is fed over the pad's width rather than
# at one point.
set lines {}
foreach net_name {VDD VDD_SW VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "$net_name has no supply pins"
    }
    set points {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set x0 [ord::dbu_to_microns [$box xMin]]
            set y0 [ord::dbu_to_microns [$box yMin]]
            set x1 [ord::dbu_to_microns [$box xMax]]
            set y1 [ord::dbu_to_microns [$box yMax]]
            if {$y1 - $y0 >= $x1 - $x0} {
                set count [expr {max(1, int(($y1 - $y0) / $step))}]
                for {set i 0} {$i < $count} {incr i} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {($x0 + $x1) / 2}] \
                        [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]]
                }
            } else {
                set count [expr {max(1, int(($x1 - $x0) / $step))}]
                for {set i 0} {$i < $count} {incr i} {
                    lappend points [format {["M9", %.3f, %.3f]} \
                        [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $count}] [expr {($y0 + $y1) / 2}]]
                }
            }
        }
    }
    if {![llength $points]} {
        error "$net_name has no supply pin on M9"
    }
    lappend lines "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "Power sources: [llength $points] points for $net_name"
}
set handle [open $::env(POWER_SOURCES) w]
puts $handle [join $lines \n]
close $handle
