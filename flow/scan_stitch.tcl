set block [ord::get_db_block]
set db [ord::get_db]
set group_name VDD_SW

proc clock_source {net} {
    # Walks up through buffers, inverters and clock gates to the clock port.
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found above net [$net getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    # The domain of these cells is settled here, so the region hooks must not regroup them.
    odb::dbBoolProperty_create $inst netlist 1
    return $inst
}

# SCAN FLOPS BY DOMAIN
set flop_file $::env(RESULTS_DIR)/scan_flops.csv
set handle [open $flop_file w]
puts $handle "name,x,y,supply,clock,unit"
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set unit all
    set supply VDD
    if {$group ne "NULL" && [$group getName] eq $group_name} {
        set supply VDD_SW
        if {![regexp {^g_engine\\?\[(\d+)\\?\]\.} $name -> engine]} {
            error "switched flop $name belongs to no engine"
        }
        set unit engine$engine
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [center $inst] x y
    puts $handle [format "%s,%.3f,%.3f,%s,%s,%s" $name $x $y $supply $clock $unit]
    incr flops
}
close $handle

set pin_file $::env(RESULTS_DIR)/scan_pins.csv
set handle [open $pin_file w]
puts $handle "index,x,y"
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        puts $handle [format "%d,%.3f,%.3f" $index [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
close $handle

set order_file $::env(RESULTS_DIR)/scan_order.csv
exec python3 $::env(FLOW_DIR)/scan_chains.py --flops $flop_file --pins $pin_file --chains $::env(SCAN_CHAINS) \
    --order $order_file --summary $::env(RESULTS_DIR)/scan_chains.csv >@ stdout

# PASS SIGNALS OF THE CLAMPS
# The clamps of an engine share one pass net. Its inverter may have been merged by repair, so the net is
# taken from a clamp's B pin.
set pass_nets [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\\?\[(\d+)\\?\]\.u_iso\.g_clamp\\?\[\d+\\?\]\.u_clamp$} [$inst getName] -> engine]} {
        if {![dict exists $pass_nets $engine]} {
            dict set pass_nets $engine [[$inst findITerm B] getNet]
        }
    }
}

# STITCH
# SI of each flop takes the QN net of the one before it. Each chain has a buffer at both of its ports. A
# switched chain also passes a clamp in VDD next to its engine's other clamps, which holds the port at 0
# while the domain is isolated.
set chains [dict create]
set handle [open $order_file]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] chain position name
    dict lappend chains $chain $name
}
close $handle

set added {}
dict for {chain names} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$in_port getNet]
    set out_net [$out_port getNet]

    set box [[lindex [$in_port getBPins] 0] getBBox]
    set buffer [add_cell BUFx2_ASAP7_75t_L scan_in_buf_$chain \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - 2000}]]]
    [$buffer findITerm A] connect $in_net
    set feed [odb::dbNet_create $block scan_in_net_$chain]
    [$buffer findITerm Y] connect $feed
    lappend added [$buffer getName]

    foreach name $names {
        set flop [$block findInst $name]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $feed
        set feed [[$flop findITerm QN] getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block scan_qn_$chain\_[llength $added]]
            [$flop findITerm QN] connect $feed
        }
    }

    # The synthesized netlist ties every scan_out low.
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set loads 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $tie
            }
        }
    }

    set tail [$block findInst [lindex $names end]]
    set group [$tail getGroup]
    if {$group ne "NULL" && [$group getName] eq $group_name} {
        regexp {^g_engine\\?\[(\d+)\\?\]\.} [$tail getName] -> engine
        set pass [dict get $pass_nets $engine]
        set anchor [center [[lindex [$pass getITerms] 0] getInst]]
        set clamp [add_cell AND2x2_ASAP7_75t_L scan_clamp_$chain {*}$anchor]
        [$clamp findITerm A] connect $feed
        [$clamp findITerm B] connect $pass
        set feed [odb::dbNet_create $block scan_clamp_net_$chain]
        [$clamp findITerm Y] connect $feed
        lappend added [$clamp getName]
    }
    set box [[lindex [$out_port getBPins] 0] getBBox]
    set buffer [add_cell BUFx2_ASAP7_75t_L scan_out_buf_$chain \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] - 2000}]]]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out_net
    lappend added [$buffer getName]
}
puts "Scan stitch: $flops flops in [dict size $chains] chains, cells added: [join $added { }]"

# SCAN ENABLE TREE
# The tree that repair built before placement grouped the loads by netlist order. It is taken out, so that
# the repair after global placement buffers scan_en by location.
set enable_port [$block findBTerm scan_en]
set port_net [$enable_port getNet]
set root NULL
set port_loads {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {$root eq "NULL" && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set root $inst
    } else {
        lappend port_loads $iterm
    }
}
# Timing-driven placement may have turned the port buffer into inverters. A new port buffer then takes the
# port's loads, and the walk below takes those inverters in with the rest of the tree.
if {$root eq "NULL"} {
    set box [[lindex [$enable_port getBPins] 0] getBBox]
    set root [add_cell BUFx4_ASAP7_75t_L scan_en_port_buf [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [expr {[$box yMin] - 2000}]]]
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect [odb::dbNet_create $block scan_en_port]
    lappend added [$root getName]
    puts "Scan enable: port buffer scan_en_port_buf added ahead of [llength $port_loads] loads"
}
set root_net [[$root findITerm Y] getNet]

# Timing-driven placement can leave loads on the port net beside the port buffer. They move behind it, where
# the walk below takes them in.
foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $root_net
}
set pins {}
set tree {}
set nets [list $root_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] && ![$inst isDoNotTouch]} {
            lappend tree $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend pins $iterm
        }
    }
}
# A load behind an odd number of inverters takes the inverse of scan_en, so those loads move to one new
# inverter and the rest to the port buffer.
set odd_pins {}
foreach iterm $pins {
    set parity 0
    set net [$iterm getNet]
    while {$net ne $root_net} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {[regexp {^(CK)?INV} [[$driver getMaster] getName]]} {
            set parity [expr {!$parity}]
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$parity} {
        lappend odd_pins $iterm
    }
}
set inverted_net NULL
if {[llength $odd_pins]} {
    lassign [center $root] x y
    set inverter [add_cell INVx2_ASAP7_75t_L scan_en_inv $x $y]
    [$inverter findITerm A] connect $root_net
    set inverted_net [odb::dbNet_create $block scan_en_inverted]
    [$inverter findITerm Y] connect $inverted_net
}
foreach iterm $pins {
    set target [expr {$iterm in $odd_pins ? $inverted_net : $root_net}]
    $iterm disconnect
    $iterm connect $target
}
set old_nets {}
foreach inst $tree {
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "Scan enable: [llength $tree] tree cells removed, [llength $pins] loads on [$root_net getName],\
    [llength $odd_pins] of them through scan_en_inv"
