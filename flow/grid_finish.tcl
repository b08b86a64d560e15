set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set region [$block findRegion VDD_SW]
set boundary [[lindex [$region getBoundaries] 0] yMax]

proc strap_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
                lappend boxes $sbox
            }
        }
    }
    return $boxes
}

# VSS ACROSS THE BOUNDARY
# pdngen leaves the two domains' grids apart. Their VSS straps on M5 and M9 share x positions, so each
# pair that ends on either side of the boundary is joined by a piece of the same width.
set ground [$block findNet VSS]
set joins [odb::dbSWire_create $ground ROUTED]
set window [ord::microns_to_dbu 10.0]
set joined 0
foreach layer_name {M5 M9} {
    set layer [$tech findLayer $layer_name]
    set below {}
    set above {}
    foreach sbox [strap_boxes $ground $layer_name] {
        if {[$sbox getDX] >= [$sbox getDY]} {
            continue
        }
        if {[$sbox yMax] <= $boundary && [$sbox yMax] > $boundary - $window} {
            dict set below "[$sbox xMin] [$sbox xMax]" [$sbox yMax]
        } elseif {[$sbox yMin] >= $boundary && [$sbox yMin] < $boundary + $window} {
            dict set above "[$sbox xMin] [$sbox xMax]" [$sbox yMin]
        }
    }
    set count 0
    dict for {span y0} $below {
        if {[dict exists $above $span]} {
            lassign $span x0 x1
            odb::dbSBox_create $joins $layer $x0 $y0 $x1 [dict get $above $span] STRIPE
            incr count
        }
    }
    puts "Grid: $count VSS straps joined across the boundary on $layer_name"
    incr joined $count
}
if {$joined == 0} {
    error "the two domains' VSS grids are not joined"
}

# BUMP PINS
# Each net's block pins are the M9 straps of that net under its own bump pads, so that a drop analysis fed
# at the pins is fed at the bumps alone.
set layer [$tech findLayer M9]
set handle [open $::env(RESULTS_DIR)/bumps.csv]
gets $handle
set pads 0
while {[gets $handle line] >= 0} {
    lassign [split $line ,] x y net_name pad
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
        $bterm setSpecial
    }
    set half [expr {$pad / 2.0}]
    set px0 [ord::microns_to_dbu [expr {$x - $half}]]
    set py0 [ord::microns_to_dbu [expr {$y - $half}]]
    set px1 [ord::microns_to_dbu [expr {$x + $half}]]
    set py1 [ord::microns_to_dbu [expr {$y + $half}]]
    set covered 0
    foreach sbox [strap_boxes $net M9] {
        set x0 [expr {max($px0, [$sbox xMin])}]
        set y0 [expr {max($py0, [$sbox yMin])}]
        set x1 [expr {min($px1, [$sbox xMax])}]
        set y1 [expr {min($py1, [$sbox yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            $bpin setPlacementStatus FIRM
            incr covered
        }
    }
    if {$covered == 0} {
        error "the bump pad of $net_name at $x $y covers no M9 strap of its net"
    }
    incr pads
}
close $handle
puts "Grid: $pads bump pads made into supply pins on M9"

# CHECKS
foreach net_name {VDD VDD_SW VSS} {
    with_output_to_variable report {
        check_power_grid -net $net_name
    }
    puts $report
    if {![string match "*All shapes on net $net_name are connected*" $report]} {
        error "the grid of $net_name is not connected"
    }
}
