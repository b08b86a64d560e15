# Scan links of the loaded design: leaf sharing, buffers, wire and hold slack at the fast corner on every
# SI pin. The design must already be timed with the flow constraints and estimated parasitics.
proc scan_links_report {label} {
    set block [ord::get_db_block]
    set margin $::env(HOLD_SLACK_MARGIN)

    # LINKS
    # Each SI pin is followed back through buffers to the flop or scan_in buffer that drives it.
    set pins {}
    set shared 0
    set buffered 0
    set buffers 0
    set distance 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver NULL
        set steps 0
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                error "scan links: SI of [$inst getName] has no driver"
            }
            set source [$driver getInst]
            if {![regexp {^(BUF|HB|INV)} [[$source getMaster] getName]] || [string match scan_in_buf_* [$source getName]]} {
                break
            }
            incr steps
            set net [[$source findITerm A] getNet]
        }
        # Spare flops take SI from a tie cell.
        if {![string match SDF* [[$source getMaster] getName]] && ![string match scan_in_buf_* [$source getName]]} {
            continue
        }
        incr buffers $steps
        if {$steps} {
            incr buffered
        }
        if {[string match SDF* [[$source getMaster] getName]] &&
            [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            incr shared
        }
        set from [$driver getBBox]
        set to [$si getBBox]
        set distance [expr {$distance + abs([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2 \
            + abs([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2}]
        lappend pins [sta::db_to_sta_pin $si]
    }
    if {![llength $pins]} {
        error "scan links: no SI pin is driven from a flop or a scan_in buffer"
    }

    # HOLD AT THE FAST CORNER
    set paths [find_timing_paths -path_delay min -corner fast -to $pins -group_path_count [expr {[llength $pins] + 1}] \
        -endpoint_path_count 1]
    set worst ""
    set below_margin 0
    set below_zero 0
    set timed 0
    foreach path $paths {
        set slack [expr {[get_property $path slack] * 1.0}]
        incr timed
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < $margin} {
            incr below_margin
        }
        if {$slack < 0} {
            incr below_zero
        }
    }
    if {$timed != [llength $pins]} {
        error "scan links: $timed of [llength $pins] SI pins have a hold path at the fast corner"
    }
    puts [format "Scan links %s: %d SI pins, %d driven from a flop of the same leaf, %d through %d buffers,\
        driver-to-SI distance %.0f um; fast hold worst %.1f ps, %d below %s ps, %d below 0" \
        $label [llength $pins] $shared $buffered $buffers [ord::dbu_to_microns $distance] $worst \
        $below_margin $margin $below_zero]
}
