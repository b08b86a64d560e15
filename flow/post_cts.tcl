set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# Each pin goes back under its own clock net. The leaf net of that tree nearest to the pin, with registers
# of the same polarity, is found, and the pin is fed from the net SRAM_CLOCK_LEVELS buffers above it. The
# SRAM is then clocked ahead of the registers around it, which covers much of the 50 ps of hold that its
# inputs ask for and leaves the read path that much more time.
set hung 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    lassign [iterm_location $iterm] pin_x pin_y

    set best NULL
    set best_distance 0
    set queue [list [list [$block findNet $net_name] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend queue [list [[[$load getInst] findITerm Y] getNet] \
                    [expr {$inverted ^ [string match INV* [$master getName]]}]]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        set driver [net_driver $net]
        if {$registers == 0 || $inverted || $driver eq "NULL"} {
            continue
        }
        lassign [iterm_location $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no register net under $net_name for $inst_name/$pin"
    }
    # The climb stops below the clock net itself, whose driver may be a small clock gate (the init table's
    # ICGx1 then drove the SRAM at 339 ps of slew, over the 320 ps limit).
    set leaf $best
    set root [$block findNet $net_name]
    for {set level 0} {$level < $::env(SRAM_CLOCK_LEVELS)} {incr level} {
        set driver [[net_driver $best] getInst]
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
            break
        }
        set above [[$driver findITerm A] getNet]
        if {$above eq $root} {
            break
        }
        set best $above
    }
    # The SRAM gets a buffer of its own, so that the trunk net does not carry its 25 fF. It stands beside the
    # leaf buffer rather than at the pin, because cells in the channel in front of the pins wall them in.
    $iterm connect $best
    lassign [iterm_location [net_driver $leaf]] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "$inst_name/$pin"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_clock_buffer -net_name sram_clock
    incr hung
    puts [format "SRAM clocks: %s/%s under %s, above %s %.1f um away" $inst_name $pin [$best getName] \
        [$leaf getName] [ord::dbu_to_microns $best_distance]]
}

# CONTROL CLOCK BALANCE
# Paths between the two clocks are timed as synchronous, so ctl_clk must reach its registers when core_clk
# does. Its tree is far smaller, and buffers at its root make up the difference at the slow corner.
source $::env(FLOW_DIR)/clock_balance.tcl

estimate_parasitics -placement
set core_latency [mid_latency core_clk]
set control_latency [mid_latency ctl_clk]
set start_latency $control_latency
set root_net [[$block findBTerm ctl_clk] getNet]
set box [[lindex [[$block findBTerm ctl_clk] getBPins] 0] getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [expr {[ord::dbu_to_microns [$box yMin]] - 3.0}]
set delay_cells 0
while {$control_latency < $core_latency - 8.0} {
    if {$delay_cells == 24} {
        error "ctl_clk still [expr {$core_latency - $control_latency}] ps early after $delay_cells buffers"
    }
    insert_buffer -net $root_net -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name ctl_clk_delay -net_name ctl_clk_delay
    incr delay_cells
    estimate_parasitics -placement
    set control_latency [mid_latency ctl_clk]
}
puts [format "Clock balance: core_clk %.1f ps, ctl_clk %.1f ps before and %.1f ps after %d buffers" \
    $core_latency $start_latency $control_latency $delay_cells]

# PORT BUDGETS
# The constraints are read again with the tree built, so that every port delay counts from the mean
# arrival at its registers.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SCAN ORDER
# Chains were stitched before the tree. They are reordered here by leaf, so that most links join registers
# of one leaf and need no hold buffer.
source $::env(FLOW_DIR)/scan_reorder.tcl

# HOLD CELLS
# The kit's delay cells (HB1xp67 to HB4xp67) give hold repair up to twice the delay of a buffer of the same area,
# at half the input capacitance. The platform's pattern for thin cells bars them, so they are freed here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# REPAIR
repair_timing_helper
source $::env(FLOW_DIR)/region_groups.tcl
detailed_placement
source $::env(FLOW_DIR)/region_supply.tcl
check_placement -verbose
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
