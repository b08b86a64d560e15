set report $::env(REPORTS_DIR)/5_route_drc.rpt

proc marker_count {report} {
    set handle [open $report]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

# LEFTOVER MARKERS
# Near the SRAM pin edges the router can stop with a few markers. A further call goes on from the wires it
# left and has cleared them, while taking the wires of the marked nets away walled their pins in. Up to
# three more calls are made.
for {set round 1} {$round <= 3 && [marker_count $report] > 0} {incr round} {
    puts "Route repair: round $round on [marker_count $report] markers"
    detailed_route {*}$::all_args
}

# CONTROL CLOCK BALANCE ON THE ROUTED TREES
# The buffers at the ctl_clk root were counted on placement estimates, which put the core_clk tree's long
# wires well above their extracted delay: once routed, ctl_clk reached its registers 48 ps after core_clk
# at SS. The routed trees are extracted here, and the chain loses one buffer at a time from the port, each
# followed by an incremental route, while ctl_clk's mean arrival at its registers stays later than
# core_clk's by more than half a buffer. The means are those that the port budgets count from.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/via_resistance.tcl
define_process_corner -ext_model_index 0 X
set balance_spef $::env(RESULTS_DIR)/clock_balance.spef

proc routed_latencies {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    list [mean_clock_arrival core_clk slow] [mean_clock_arrival ctl_clk slow]
}

set block [ord::get_db_block]
lassign [routed_latencies $balance_spef] core_latency control_latency
set start_latency $control_latency
set removed 0
while {$control_latency - $core_latency > 12.0} {
    set port_net [[$block findBTerm ctl_clk] getNet]
    set first NULL
    foreach iterm [$port_net getITerms] {
        if {[string match ctl_clk_delay* [[$iterm getInst] getName]]} {
            set first [$iterm getInst]
        }
    }
    if {$first eq "NULL"} {
        break
    }
    global_route -start_incremental
    set inner_net [[$first findITerm Y] getNet]
    set loads {}
    foreach iterm [$inner_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $inner_net
    if {[$port_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$port_net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    incr removed
    lassign [routed_latencies $balance_spef] core_latency control_latency
}
puts [format "Routed clock balance: core_clk %.1f ps, ctl_clk %.1f ps before and %.1f ps after removing %d buffers" \
    $core_latency $start_latency $control_latency $removed]

# ROUTED HOLD REPAIR
# The repair after global routing aims at 15 ps on estimated wires. Once routed and extracted, a few
# endpoints read under the 10 ps that the functional modes keep (8.5 ps on a scan-in port path in the first
# layout of release 1.3). They are repaired here on the extracted wires of both corners to ROUTED_HOLD_MARGIN,
# and only the nets whose pins changed are routed again.
proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set inst [$iterm getInst]
        lappend places "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$box xMin],[$box yMin]"
    }
    lsort $places
}

read_spef -corner fast $balance_spef
file delete $balance_spef
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [pin_places $net]
    }
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -verbose
source $::env(FLOW_DIR)/region_groups.tcl
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/region_supply.tcl
set redo 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [pin_places $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr redo
    }
}
global_route -end_incremental

# A resized cell keeps its pins' places, but the incremental session still takes its nets' wires, so every
# connected net without wires is routed again too.
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
}
puts "Routed hold repair: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $redo nets with changed pins, $unwired nets without wires"
if {$unwired > 0} {
    detailed_route {*}$::all_args
}
if {[marker_count $report] > 0} {
    error "[marker_count $report] router markers left after the clock balance"
}
