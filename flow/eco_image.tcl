foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# WINDOW
# The cells on the changed nets, with a margin, so that both pictures show the same area.
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $::env(IMAGE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
if {$x0 > $x1} {
    error "eco_image: none of the nets $::env(IMAGE_NETS) is in $::env(IMAGE_DEF)"
}
set margin [ord::microns_to_dbu 2.0]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    ord::dbu_to_microns $value
}]

# VIEW
# The cells and the changed nets alone, each net highlighted in a colour of its own. Other wires would cover
# the window.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::clear_highlights -1
set group 0
foreach name $::env(IMAGE_NETS) {
    if {[$block findNet $name] ne "NULL"} {
        gui::select Net $name "" "" true $group
    }
    incr group
}
gui::clear_selections
save_image -area $area -resolution 0.02 $::env(IMAGE_FILE)
