# The round times the database as the ECO view does, in one mode at the session's one corner: hold is
# repaired at the fast corner and setup at the slow one.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco_view.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
set block [ord::get_db_block]

proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend places "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]"
    }
    lsort $places
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# EXTRACTED TIMING
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PINS BEFORE
set before [dict create]
foreach net [signal_nets $block] {
    dict set before [$net getName] [pin_places $net]
}

# REPAIR
# Cells that the repair leaves alone are locked for the legalization, so that only new and resized cells
# move.
remove_fillers
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
if {$corner eq "fast"} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
    repair_timing -setup -setup_margin 0 -verbose
}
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

# WIRES TO REDO
# A net whose pins changed or moved loses its wires. So does every net in a marker that the router left.
set redo [dict create]
foreach net [signal_nets $block] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [pin_places $net]} {
        dict set redo $name $net
    }
}
set changed [dict size $redo]
set handle [open $::env(ECO_ROUTE_DRC)]
while {[gets $handle line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set redo $name $net
        }
    }
}
close $handle
dict for {name net} $redo {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed nets with changed pins, [expr {[dict size $redo] - $changed}] more from router markers"

# ROUTE AND FILL
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
source $::env(FLOW_DIR)/region_supply.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
