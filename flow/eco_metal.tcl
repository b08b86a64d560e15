# METAL-ONLY ECO
# The edits that scripts/eco_patch.py wrote reconnect spare cells and register pins on the routed database.
# No cell is added, removed, moved or resized. A net whose pins changed keeps the part of its wiring that
# still leads to a kept pin (the kept wiring that scripts/eco_gates.py writes, with the paths that led only to
# removed pins cut back), written in place of its own before and again after the incremental global route, and
# only its new connections are routed. Every other net keeps its wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]

proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "ECO: no [string tolower $kind] $name"
}

set ::eco_nets [dict create]
set ::eco_losing [dict create]
set ::eco_cells [dict create]

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    dict set ::eco_nets $name [odb::dbNet_create [ord::get_db_block] $name]
}

# A spare and its tie net are dont_touch, so their marks are lifted for the reconnection and set again.
proc eco_pin {inst_name pin net_name} {
    set inst [find_named Inst $inst_name]
    set net [find_named Net $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin"
    }
    set old [$iterm getNet]
    set marks {}
    foreach object [concat $inst $net [expr {$old eq "NULL" ? {} : $old}]] {
        lappend marks $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        dict set ::eco_nets [$old getName] $old
        dict set ::eco_losing [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object kept} $marks {
        $object setDoNotTouch $kept
    }
    dict set ::eco_nets [$net getName] $net
    dict set ::eco_cells $inst_name [[$inst getMaster] getName]
}

# KEPT WIRING
# A net that loses a pin keeps the wiring that still serves its other pins, and a net that only gains pins keeps
# all of its wiring. The edits give that wiring, which replaces the net's own, path by path as the DEF writes it.
set ::eco_rewired [dict create]
set ::eco_tech [[ord::get_db] getTech]

proc eco_wire_begin {name} {
    set net [find_named Net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set ::eco_encoder [odb::dbWireEncoder]
    $::eco_encoder begin [odb::dbWire_create $net]
    dict set ::eco_rewired [$net getName] $net
}

proc eco_wire_path {layer} {
    $::eco_encoder newPath [$::eco_tech findLayer $layer] ROUTED
}

proc eco_wire_point {x y args} {
    $::eco_encoder addPoint $x $y {*}$args
}

proc eco_wire_via {name} {
    set via [$::eco_tech findVia $name]
    if {$via eq "NULL"} {
        error "ECO: no via $name"
    }
    $::eco_encoder addTechVia $via
}

proc eco_wire_rect {x0 y0 x1 y1} {
    $::eco_encoder addRect $x0 $y0 $x1 $y1
}

proc eco_wire_end {} {
    $::eco_encoder end
}

# EDITS
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
source $::env(FLOW_DIR)/spares.tcl
set spares_before [lmap inst [find_spares] { $inst getName }]
global_route -start_incremental
source $::env(ECO_EDITS)
eco_kept_wiring

# SPARES USED
# The spares that the edits took are no longer spares, and every one of them must be among the cells that the
# edits reconnected. The count that check_spares holds the later stages to is set to what is left.
set spares_after [lmap inst [find_spares] { $inst getName }]
set used {}
foreach name $spares_before {
    if {$name ni $spares_after} {
        lappend used $name
        # A tie cell leaves the spares when a gate that the edits took keeps an input on it.
        set inst [$block findInst $name]
        set held 0
        if {[tie_cell $inst]} {
            foreach iterm [[[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet] getITerms] {
                if {[dict exists $::eco_cells [[$iterm getInst] getName]]} {
                    set held 1
                }
            }
        }
        if {![dict exists $::eco_cells $name] && !$held} {
            error "ECO: spare $name changed without an edit"
        }
    }
}
[odb::dbIntProperty_find $block spare_cells] setValue [llength $spares_after]
puts "ECO: [llength $used] spare cells used, [llength $spares_after] spare and tie cells left"

# A net that lost a pin and got no cut wiring from the edits loses its wires, since they still reach that pin.
# A net that only gained pins keeps its wires, and the router adds the branches to the new pins.
set rerouted 0
dict for {name net} $::eco_losing {
    if {![dict exists $::eco_rewired $name] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [dict size $::eco_cells] cells reconnected, [dict size $::eco_nets] nets changed,\
    [dict size $::eco_rewired] cut back to the wiring that still serves them, $rerouted lose their wires"

# Every changed net is held to the layers from MIN_ROUTING_LAYER to ECO_TOP_LAYER by the router's own
# setting, in a hook that the make include names. A net that kept wires above that range is routed anew.
set ::eco_route_nets [dict keys $::eco_nets]
source $::env(ECO_ROUTE_HOOK)
global_route -end_incremental

# The incremental global route takes the wires off a net whose guides it changes. Each changed net gets its kept
# wiring back, so that the router only adds the new branches.
eco_kept_wiring

# Every other signal net is held under dont_touch for the route, so that the router neither moves nor
# reroutes it, and the changed nets keep to their guides' layers.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $::eco_nets [$net getName]]
        && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -first_nets [dict keys $::eco_nets] -no_timing
foreach net $held {
    $net setDoNotTouch 0
}

# BASE LAYERS
# The instances, their masters, places and orientations must be those of the start.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend changed "$name added"
    } elseif {[dict get $masters_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $masters_before]} {
    error "ECO: base layers changed: [lrange $changed 0 9]"
}
check_spares

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
