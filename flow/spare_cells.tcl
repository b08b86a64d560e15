# SPARE CELLS
# Clusters on a grid of about SPARE_PITCH in each supply band of the core, two rows of cells each. A
# cluster in the VDD_SW region joins its group, so that it takes the switched supply, and its inputs are
# tied low by a tie cell of its own that stands beside it in the same domain. Outputs stay open. Every
# spare and tie net is dont_touch, so that no repair, tree or ECO stage resizes, buffers or removes them;
# the flop's clock pin is tied like its data pins, so no clock tree ever reaches it.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set group [lindex [[$block findRegion VDD_SW] getGroups] 0]
set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]

set row_a {SDFHx1 BUFx4 TIELOx1 INVx2 XOR2x1}
set row_b {INVx1 INVx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 AO22x1}
set cluster_width 0
foreach row_cells [list $row_a $row_b] {
    set width 0
    foreach name $row_cells {
        incr width [[$db findMaster ${name}_ASAP7_75t_L] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}

# BANDS
# The switched band ends at the region's top, the always-on band takes the rest of the core.
set bands [list \
    [list VDD_SW [$core yMin] [$region_box yMax]] \
    [list VDD [$region_box yMax] [$core yMax]]]

# MACRO KEEPOUTS
# A grid point on a macro moves to the nearest side of the macro's keepout that is still in its band.
set margin [ord::microns_to_dbu [expr {$::env(MACRO_KEEPOUT) + 3.0}]]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

proc in_keepout {x y keepouts} {
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc clear_point {x y band_y0 band_y1 core keepouts} {
    if {![in_keepout $x $y $keepouts]} {
        return [list $x $y]
    }
    set best {}
    set best_distance 0
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} {
            continue
        }
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate cx cy
            if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < $band_y0 || $cy > $band_y1 ||
                [in_keepout $cx $cy $keepouts]} {
                continue
            }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

# ROWS OF EACH BAND
proc band_rows {block y0 y1} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend rows $row
        }
    }
    lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows
}

proc row_takes {row x width} {
    set box [$row getBBox]
    expr {[$box xMin] <= $x - $width / 2 && [$box xMax] >= $x + $width / 2}
}

proc place_row {block db row x names cluster_name tie_net group counter_var} {
    upvar $counter_var counter
    set site_width [[$row getSite] getWidth]
    set width 0
    foreach name $names {
        incr width [[$db findMaster ${name}_ASAP7_75t_L] getWidth]
    }
    set box [$row getBBox]
    set x [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set created {}
    foreach name $names {
        set master [$db findMaster ${name}_ASAP7_75t_L]
        set kind [string tolower [regsub {x[0-9p]+$} $name ""]]
        dict incr counter $kind
        set inst [odb::dbInst_create $block $master ${cluster_name}_${kind}_[dict get $counter $kind]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend created $inst
    }
    return $created
}

# CLUSTERS
set clusters 0
set cells 0
set summary {}
foreach band $bands {
    lassign $band domain y0 y1
    set rows [band_rows $block $y0 $y1]
    set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
    set lines [expr {max(1, round(double($y1 - $y0) / $pitch))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double($y1 - $y0) / $lines}]
    set band_group [expr {$domain eq "VDD_SW" ? $group : "NULL"}]
    set made 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
            set y [expr {round($y0 + ($line + 0.5) * $step_y)}]
            set point [clear_point $x $y $y0 $y1 $core $keepouts]
            if {$point eq ""} {
                error "spare cells: no free point near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) in $domain"
            }
            lassign $point x y

            # The two adjacent rows nearest the point whose segments both take the cluster at its x. Rows
            # are cut into segments at the macros.
            set pair {}
            set best_distance -1
            for {set i 0} {$i < [llength $rows]} {incr i} {
                set lower [lindex $rows $i]
                if {![row_takes $lower $x $cluster_width]} {
                    continue
                }
                foreach upper $rows {
                    if {[[$upper getBBox] yMin] == [[$lower getBBox] yMax] && [row_takes $upper $x $cluster_width]} {
                        set distance [expr {abs([[$lower getBBox] yMax] - $y)}]
                        if {$best_distance < 0 || $distance < $best_distance} {
                            set pair [list $lower $upper]
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$pair eq ""} {
                error "spare cells: no pair of rows at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) in $domain"
            }
            set cluster_name [format "spare%02d" $clusters]
            set tie_net [odb::dbNet_create $block ${cluster_name}_low]
            set counter [dict create]
            set created [concat \
                [place_row $block $db [lindex $pair 0] $x $row_a $cluster_name $tie_net $band_group counter] \
                [place_row $block $db [lindex $pair 1] $x $row_b $cluster_name $tie_net $band_group counter]]

            # Every input of the cluster on its own tie cell, and the supplies of its band.
            set power [$block findNet [expr {$domain eq "VDD_SW" ? "VDD_SW" : "VDD"}]]
            set ground [$block findNet VSS]
            foreach inst $created {
                foreach iterm [$inst getITerms] {
                    switch [[$iterm getMTerm] getSigType] {
                        POWER { $iterm connect $power; $iterm setSpecial }
                        GROUND { $iterm connect $ground; $iterm setSpecial }
                    }
                }
                if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
                    [$inst findITerm L] connect $tie_net
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                $inst setDoNotTouch 1
            }
            $tie_net setDoNotTouch 1
            incr clusters
            incr made
            incr cells [llength $created]
        }
    }
    lappend summary "$made in $domain ($columns x $lines)"
}
odb::dbIntProperty_create $block spare_cells $cells
source $::env(FLOW_DIR)/spares.tcl
check_spares
puts "Spare cells: $clusters clusters, $cells cells, [join $summary {, }]"
