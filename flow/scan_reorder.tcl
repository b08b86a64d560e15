set block [ord::get_db_block]

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan pins reached from a net through buffers: the SI of a flop or the A pin of a chain's last cell.
proc scan_targets {net tail} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$inst eq $tail && $pin eq "A"} {
                lappend found $iterm
            } elseif {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend found $iterm
            } elseif {[scan_is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Flops of one chain in shift order, from its scan_in buffer to its last cell.
proc scan_trace {block chain} {
    set head [$block findInst scan_in_buf_$chain]
    set tail [$block findInst scan_clamp_$chain]
    if {$tail eq "NULL"} {
        set tail [$block findInst scan_out_buf_$chain]
    }
    if {$head eq "NULL" || $tail eq "NULL"} {
        error "scan chain $chain has no scan_in_buf_$chain or no last cell"
    }
    set flops {}
    set net [[$head findITerm Y] getNet]
    while {1} {
        set targets [scan_targets $net $tail]
        if {[llength $targets] != 1} {
            error "scan chain $chain: [llength $targets] scan pins follow net [$net getName] after\
                [llength $flops] flops"
        }
        set inst [[lindex $targets 0] getInst]
        if {$inst eq $tail} {
            break
        }
        if {[llength $flops] > [llength [$block getInsts]]} {
            error "scan chain $chain does not reach its last cell"
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    list $head $tail $flops
}

# Scan wire of a chain: the distance from each driver to the pin it shifts into, and the bounding box of
# every net that ends on an SI pin or on the last cell.
proc scan_wire {head tail flops} {
    set length 0
    set nets {}
    set from [$head findITerm Y]
    foreach flop $flops {
        set si [$flop findITerm SI]
        set length [expr {$length + [scan_distance [scan_pin_center $from] [scan_pin_center $si]]}]
        lappend nets [$si getNet]
        set from [$flop findITerm QN]
    }
    set last [$tail findITerm A]
    set length [expr {$length + [scan_distance [scan_pin_center $from] [scan_pin_center $last]]}]
    lappend nets [$last getNet]

    set box 0
    foreach net [lsort -unique $nets] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [scan_pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box [expr {$box + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    }
    list [ord::dbu_to_microns $length] [ord::dbu_to_microns $box]
}

proc scan_shared_leaves {flops} {
    set shared 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
            incr shared
        }
    }
    return $shared
}

# Visiting order of points from a fixed start to a fixed end: nearest neighbour, then 2-opt moves until
# none shortens the path.
proc scan_path {points start end} {
    set left {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend left $index
    }
    set order {}
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance -1
        for {set slot 0} {$slot < [llength $left]} {incr slot} {
            set distance [scan_distance $here [lindex $points [lindex $left $slot]]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $slot
                set best_distance $distance
            }
        }
        lappend order [lindex $left $best]
        set here [lindex $points [lindex $left $best]]
        set left [lreplace $left $best $best]
    }

    set path [concat [list $start] [lmap index $order {lindex $points $index}] [list $end]]
    set count [llength $order]
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            set a [lindex $path $i]
            set b [lindex $path [expr {$i + 1}]]
            for {set j [expr {$i + 2}]} {$j <= $count} {incr j} {
                set c [lindex $path $j]
                set d [lindex $path [expr {$j + 1}]]
                set gain [expr {[scan_distance $a $b] + [scan_distance $c $d] - [scan_distance $a $c] \
                    - [scan_distance $b $d]}]
                if {$gain > 0} {
                    set path [lreplace $path [expr {$i + 1}] $j {*}[lreverse [lrange $path [expr {$i + 1}] $j]]]
                    set order [lreplace $order $i [expr {$j - 1}] {*}[lreverse [lrange $order $i [expr {$j - 1}]]]]
                    set b [lindex $path [expr {$i + 1}]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $order
}

# Reversals of short stretches of the whole chain, which shorten the wire. Crossing to another leaf costs
# the penalty on top of the distance, so a reversal seldom gives up a link inside a leaf for wire.
proc scan_refine {order start end penalty window} {
    set xs [list [lindex $start 0]]
    set ys [list [lindex $start 1]]
    set leaves [list -1]
    set numbers [dict create]
    foreach flop $order {
        lassign [scan_center $flop] x y
        lappend xs $x
        lappend ys $y
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $numbers $leaf]} {
            dict set numbers $leaf [dict size $numbers]
        }
        lappend leaves [dict get $numbers $leaf]
    }
    lappend xs [lindex $end 0]
    lappend ys [lindex $end 1]
    lappend leaves -2
    set path [concat [list {}] $order [list {}]]
    set last [expr {[llength $path] - 2}]

    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $last} {incr i} {
            set k [expr {$i + 1}]
            set ab [expr {abs([lindex $xs $i] - [lindex $xs $k]) + abs([lindex $ys $i] - [lindex $ys $k]) \
                + ([lindex $leaves $i] != [lindex $leaves $k]) * $penalty}]
            set stop [expr {min($last, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $stop} {incr j} {
                set l [expr {$j + 1}]
                set cd [expr {abs([lindex $xs $j] - [lindex $xs $l]) + abs([lindex $ys $j] - [lindex $ys $l]) \
                    + ([lindex $leaves $j] != [lindex $leaves $l]) * $penalty}]
                set ac [expr {abs([lindex $xs $i] - [lindex $xs $j]) + abs([lindex $ys $i] - [lindex $ys $j]) \
                    + ([lindex $leaves $i] != [lindex $leaves $j]) * $penalty}]
                set bd [expr {abs([lindex $xs $k] - [lindex $xs $l]) + abs([lindex $ys $k] - [lindex $ys $l]) \
                    + ([lindex $leaves $k] != [lindex $leaves $l]) * $penalty}]
                if {$ac + $bd < $ab + $cd} {
                    foreach name {xs ys leaves path} {
                        set $name [lreplace [set $name] $k $j {*}[lreverse [lrange [set $name] $k $j]]]
                    }
                    set ab $ac
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    lrange $path 1 end-1
}

# Buffers left driving nothing once their SI pin has moved, up to the net of the driving flop.
proc scan_drop_dead {block net_name} {
    set net [$block findNet $net_name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 0
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL" || ![scan_is_buffer $driver] || [$driver isDoNotTouch]} {
            return 0
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::scan_reorder_dropped
        set net $above
    }
}

# CHAIN TABLE
set table_file $::env(RESULTS_DIR)/scan_chains.csv
set handle [open $table_file]
set header [gets $handle]
set rows [dict create]
while {[gets $handle line] >= 0} {
    dict set rows [lindex [split $line ,] 0] [split $line ,]
}
close $handle
if {$header ne "chain,scan_in,scan_out,supply,clock,unit,flops,inverting" || [dict size $rows] == 0} {
    error "scan reorder: $table_file has no chain table"
}

# ORDER BY LEAF
# Flops under one leaf net of the tree see nearly the same clock arrival, so a link inside a leaf needs no
# hold buffer. The leaves are visited along a short path from the chain's first flop to its last, and the
# flops of each leaf from where the path enters it towards the next leaf.
set ::scan_reorder_dropped 0
set ::scan_reorder_penalty [ord::microns_to_dbu 20.0]  ;# about ten links of the placed order
set plans [dict create]
set totals [dict create links 0 shared_before 0 shared_after 0 length_before 0 length_after 0 \
    box_before 0 box_after 0]
foreach chain [lsort -integer [dict keys $rows]] {
    lassign [scan_trace $block $chain] head tail flops
    set count [llength $flops]
    if {$count != [lindex [dict get $rows $chain] 6]} {
        error "scan chain $chain has $count flops in the database and\
            [lindex [dict get $rows $chain] 6] in $table_file"
    }

    set leaves [dict create]
    set order $flops
    if {$count > 2} {
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set inner [lrange $flops 1 end-1]
        foreach flop $inner {
            dict lappend leaves [[$flop findITerm CLK] getNet] $flop
        }
        set centers {}
        dict for {leaf members} $leaves {
            set x 0
            set y 0
            foreach flop $members {
                lassign [scan_center $flop] flop_x flop_y
                incr x $flop_x
                incr y $flop_y
            }
            lappend centers [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
        }
        set start [scan_center $first]
        set end [scan_center $last]
        set leaf_order [scan_path $centers $start $end]

        set members_by_leaf [dict values $leaves]
        set order {}
        set here $start
        foreach index $leaf_order next [concat [lrange $leaf_order 1 end] {{}}] {
            set members [lindex $members_by_leaf $index]
            set toward [expr {$next eq "" ? $end : [lindex $centers $next]}]
            set points [lmap flop $members {scan_center $flop}]
            foreach slot [scan_path $points $here $toward] {
                lappend order [lindex $members $slot]
            }
            set here [scan_center [lindex $order end]]
        }
        set order [concat [list $first] [scan_refine $order $start $end $::scan_reorder_penalty 40] [list $last]]
    }
    if {[lsort $order] ne [lsort $flops]} {
        error "scan chain $chain: the new order does not hold the chain's flops"
    }

    set shared [scan_shared_leaves $flops]
    lassign [scan_wire $head $tail $flops] length box
    dict set plans $chain [list $head $tail $flops $order [dict size $leaves] $shared $length $box]
}

# STITCH
# The first and last flops of each chain stay where they are, so the links from the scan_in buffer and to
# the chain's last cell, with the clamp and any buffers that repair put on those long wires, are kept.
set old_nets {}
dict for {chain plan} $plans {
    lassign $plan head tail flops order
    foreach flop [lrange $flops 1 end] {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    set feed [[[lindex $order 0] findITerm QN] getNet]
    foreach flop [lrange $order 1 end] {
        [$flop findITerm SI] connect $feed
        set feed [[$flop findITerm QN] getNet]
    }
}
foreach net_name [lsort -unique $old_nets] {
    scan_drop_dead $block $net_name
}

# CHECK AND TABLES
# The chains are traced again from their ports, and the tables that the shift simulation and the
# hand-off read are written from that trace. Every SDFH drives the next SI from QN and the links hold
# only buffers, so a chain inverts where its length is odd, as before.
set order_handle [open $::env(RESULTS_DIR)/scan_order.csv w]
fconfigure $order_handle -translation crlf
puts $order_handle "chain,position,flop"
set table_handle [open $table_file w]
fconfigure $table_handle -translation crlf
puts $table_handle $header
dict for {chain plan} $plans {
    lassign $plan head tail flops order leaves shared_before length_before box_before
    lassign [scan_trace $block $chain] traced_head traced_tail traced
    if {$traced ne $order} {
        error "scan chain $chain does not shift through the flops in the planned order"
    }
    set position 0
    foreach flop $traced {
        puts $order_handle "$chain,$position,[$flop getName]"
        incr position
    }
    set row [dict get $rows $chain]
    set count [llength $traced]
    puts $table_handle [join [concat [lrange $row 0 5] $count [expr {$count % 2}]] ,]

    set shared_after [scan_shared_leaves $traced]
    lassign [scan_wire $head $tail $traced] length_after box_after
    puts [format "Scan reorder: chain %d, %d flops under %d leaves, links in one leaf %d before and %d after,\
        scan wire %.0f to %.0f um" $chain $count $leaves $shared_before $shared_after $length_before $length_after]
    foreach {key value} [list links [expr {$count - 1}] shared_before $shared_before shared_after $shared_after \
        length_before $length_before length_after $length_after box_before $box_before box_after $box_after] {
        dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
}
close $order_handle
close $table_handle

dict with totals {
    puts [format "Scan reorder: %d chains, %d links between flops, %d in one leaf before and %d after;\
        driver-to-SI distance %.0f to %.0f um, HPWL of the SI nets %.0f to %.0f um, %d buffers removed" \
        [dict size $plans] $links $shared_before $shared_after $length_before $length_after \
        $box_before $box_after $::scan_reorder_dropped]
}
estimate_parasitics -placement
