set block [ord::get_db_block]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set ::before_spares 1
source $::env(FLOW_DIR)/region_supply.tcl

# BUMPS
set region [$block findRegion VDD_SW]
set area [lindex [$region getBoundaries] 0]
set die [$block getDieArea]
set bump_file $::env(RESULTS_DIR)/bumps.csv
exec python3 $::env(FLOW_DIR)/bumps.py \
    --die {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] \
    --region [ord::dbu_to_microns [$area yMin]] [ord::dbu_to_microns [$area yMax]] \
    --pitch $::env(BUMP_PITCH) --pad $::env(BUMP_PAD) --rows [expr {[info exists ::env(BUMP_ROWS)] ? $::env(BUMP_ROWS) : "region"}] \
    --out $bump_file >@ stdout

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region VDD_SW -power VDD_SW -ground VSS

# GRIDS
# Both domains get the same grid, so that their VSS straps line up across the boundary and can be joined.
# M7 straps carry the vias from M6 up to the mesh, which a stack through M7 alone cannot do legally. The
# M8 and M9 mesh carries each domain's two nets in pairs repeated every 8 um, so that every 16 um bump pad covers
# straps of its own net.
foreach {grid domain} {core CORE switched SWITCHED} {
    define_pdn_grid -name $grid -voltage_domains $domain
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
    add_pdn_stripe -grid $grid -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
    add_pdn_stripe -grid $grid -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    # Vias between M6 and M7 and between M8 and M9 need a wider pitch than pdngen's default, or they break
    # the cut spacing of the deck.
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# SRAM supply pins run on M4 under the M5 straps of their own domain. pdngen unescapes instance names once,
# so the brackets of the engine index are escaped a second time.
set macros {CORE {} SWITCHED {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set group [$inst getGroup]
    set domain [expr {$group ne "NULL" && [$group getName] eq "VDD_SW" ? "SWITCHED" : "CORE"}]
    dict lappend macros $domain [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
}
dict for {domain instances} $macros {
    define_pdn_grid -name ${domain}_macros -voltage_domains $domain -macro -instances $instances \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_connect -grid ${domain}_macros -layers {M4 M5}
}
