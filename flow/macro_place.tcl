set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# MACROS BY ROLE
# Macros are told apart by instance path, since the 128-record derivative's FIFO and context RAMs share a
# master. FIFO_MACRO names the FIFO's master.
set fifo_master [expr {[info exists ::env(FIFO_MACRO)] ? $::env(FIFO_MACRO) : "fakeregfile_64x64"}]
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set engine ""
    regexp {^g_engine\[(\d+)\]\.u_engine\.} $name -> engine
    if {$engine ne "" && $master eq $fifo_master && [string match "*.u_engine.u_se_fifo.*" $name]} {
        set role fifo$engine
    } elseif {$engine ne "" && $master eq "fakeregfile_128x64" && [string match "*.u_engine.u_backend.u_ctx_store.*" $name]} {
        set role ctx$engine
    } elseif {$master eq "fakeram_256x64" && [string match "u_rate_ctrl.*" $name]} {
        set role row
    } elseif {$master eq "fakeram_256x64" && [string match "u_init_table.*" $name]} {
        set role init
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
    if {[dict exists $macros $role]} {
        error "two macros for $role: [[dict get $macros $role] getName] and $name"
    }
    dict set macros $role $inst
}

# PLAN
# West edges are given for a core 161 um wide and scale with the core. A group is one macro or a pair
# standing back to back. R0 puts the pins on the west edge, MY on the east edge.
set sketch_width 161.0
set plan {
    north {
        {15.0 {fifo0 R0} {fifo1 MY}}
        {40.0 {row MY}}
        {75.0 {ctx0 R0} {ctx1 MY}}
        {110.0 {init R0}}
    }
    south {
        {15.0 {fifo3 R0} {fifo2 MY}}
        {75.0 {ctx3 R0} {ctx2 MY}}
    }
}
set pin_channel 5.0
set facing_channel 15.0
set boundary_clearance 5.0
set scale [expr {($core_x1 - $core_x0) / $sketch_width}]
set track_pitch 0.048

set region [$block findRegion VDD_SW]
set boundary [ord::dbu_to_microns [[lindex [$region getBoundaries] 0] yMax]]

proc snap {value grid origin} {
    expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}
}

proc pins_east {orient} {
    expr {$orient eq "MY"}
}

# PIN ACCESS
# The SRAM pins are 24 nm stubs on M4 at the macro edge. Where an M5 track runs over a pin or just beside
# it, the router reaches neighbouring pins on that one track and leaves end-of-line and spacing markers
# (ctx1 and ctx2 left 880 at their pin edge, and tracks 2 and 6 nm outside the edge left a few). A group is
# moved by whole sites, and the gap within a pair set, until every M5 track keeps 8 nm clear of the pins.
set m5_grid NULL
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "M5"} {
        set m5_grid $grid
    }
}
if {$m5_grid eq "NULL"} {
    error "no M5 track grid"
}
set m5_origin [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 0]]
set m5_step [ord::dbu_to_microns [lindex [$m5_grid getGridPatternX 0] 2]]
set pin_depth 0.024
set track_clearance 0.008

proc track_free {members x gap} {
    upvar macros macros m5_origin origin m5_step step pin_depth depth track_clearance clearance
    foreach member $members {
        lassign $member role orient
        set width [ord::dbu_to_microns [[[dict get $macros $role] getMaster] getWidth]]
        set low [expr {([pins_east $orient] ? $x + $width - $depth : $x) - $clearance}]
        set track [expr {$origin + ceil(($low - $origin) / $step - 1e-6) * $step}]
        if {$track <= $low + $depth + 2 * $clearance + 1e-6} {
            return 0
        }
        set x [expr {$x + $width + $gap}]
    }
    return 1
}

# PLACEMENT
set placed {}
dict for {edge groups} $plan {
    set last_east $core_x0
    set last_pins_east 0
    foreach group $groups {
        set members [lrange $group 1 end]
        set first_orient [lindex $members 0 1]
        set gap [expr {$last_pins_east && ![pins_east $first_orient] ? $facing_channel : $pin_channel}]
        set x [expr {max($core_x0 + [lindex $group 0] * $scale, $last_east + $gap)}]
        set x [snap $x $site_width $core_x0]
        # A pair stands back to back, 20 to 53 nm apart, so that the two macros' obstructions keep the 18 nm
        # spacing of M1 to M3 and the gap stays under a site. On the next site boundary they stood 10 nm apart,
        # which the router flags.
        set placed_ok 0
        for {set shift 0} {$shift < 8 && !$placed_ok} {incr shift} {
            for {set step 20} {$step <= 53} {incr step} {
                set pair_gap [expr {0.001 * $step}]
                if {[track_free $members [expr {$x + $shift * $site_width}] $pair_gap]} {
                    set placed_ok 1
                    break
                }
            }
        }
        if {!$placed_ok} {
            error "no site near [lindex $group 0] um keeps the pins of $members clear of the M5 tracks"
        }
        set x [expr {$x + ($shift - 1) * $site_width}]
        foreach member $members {
            lassign $member role orient
            if {![dict exists $macros $role]} {
                error "no macro found for $role"
            }
            set inst [dict get $macros $role]
            set master [$inst getMaster]
            set width [ord::dbu_to_microns [$master getWidth]]
            set height [ord::dbu_to_microns [$master getHeight]]
            set y [expr {$edge eq "north" ? $core_y1 - $height : $core_y0}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

            # place_macro puts the pins on the M4 tracks, which can lift a north macro past the core's edge.
            # Whole track steps down keep the pins on track.
            set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
            if {$top > $core_y1} {
                set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - $track_pitch * ceil(($top - $core_y1) / $track_pitch)}]
                $inst setPlacementStatus PLACED
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            }
            $inst setPlacementStatus FIRM
            lappend placed [list $role $inst $edge]
            set x [expr {$x + $width + $pair_gap}]
            set last_pins_east [pins_east $orient]
        }
        set last_east $x
    }
    if {$last_east + $pin_channel > $core_x1} {
        error "the $edge macros end at $last_east um, too close to the core's east edge at $core_x1 um"
    }
}

# CHECKS
# Each macro must be flush with its core edge and keep clear of the domain boundary.
foreach entry $placed {
    lassign $entry role inst edge
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$edge eq "north" && (abs($y1 - $core_y1) > 0.1 || $y0 < $boundary + $boundary_clearance)} {
        error "$role at $y0 to $y1 um is not flush with the north edge or is too near the boundary"
    }
    if {$edge eq "south" && (abs($y0 - $core_y0) > 0.1 || $y1 > $boundary - $boundary_clearance)} {
        error "$role at $y0 to $y1 um is not flush with the south edge or is too near the boundary"
    }
    puts [format "Macro %-5s %-50s %-3s %8.3f %8.3f %8.3f %8.3f" $role [$inst getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}

# KEEP-OUTS AND CHANNELS
# A hard keep-out rings each macro. The 5 um in front of each pin edge, and any narrower gap between
# macros, get a soft blockage: global placement leaves them to pin access and hold buffers, which the
# later repair places there.
set keepout $::env(MACRO_KEEPOUT)
foreach entry $placed {
    set box [[lindex $entry 1] getBBox]
    set margin [ord::microns_to_dbu $keepout]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

foreach entry $placed {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set strip [ord::microns_to_dbu $pin_channel]
    if {[$inst getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $strip}]
    } else {
        set x0 [expr {[$box xMin] - $strip}]
        set x1 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

foreach edge {north south} {
    set boxes {}
    foreach entry $placed {
        if {[lindex $entry 2] eq $edge} {
            lappend boxes [[lindex $entry 1] getBBox]
        }
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set gap [ord::dbu_to_microns [expr {[$right xMin] - [$left xMax]}]]
        if {$gap <= 0 || $gap >= $facing_channel} {
            continue
        }
        set depth [expr {min([$left getDY], [$right getDY])}]
        if {$edge eq "north"} {
            set y0 [expr {[$core yMax] - $depth}]
            set y1 [$core yMax]
        } else {
            set y0 [$core yMin]
            set y1 [expr {[$core yMin] + $depth}]
        }
        set blockage [odb::dbBlockage_create $block [$left xMax] $y0 [$right xMin] $y1]
        $blockage setSoft
        puts [format "Channel %.2f um wide at x %.2f um, soft blockage" $gap [ord::dbu_to_microns [$left xMax]]]
    }
}
