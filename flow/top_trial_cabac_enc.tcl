# TOP OF FOUR FULL-SIZE BLOCKS
# The lower row is mirrored so that both rows face each other on their south edges, which have no pins, and
# the right column is mirrored so that every west edge faces the die edge. Columns 200.064 um and rows
# 182.346 um apart keep the bumps within 64 nm of the chip's 50 um grid (the integration notes, Power) and
# every pin of the unmirrored instances on the kit's tracks.
set top_name cabac_quad
set column_x {9.984 210.048}
set row_y {20.022 202.368}
set die_width 402.120
set die_height 356.040
set placements {
    u_enc0 0 0 MX
    u_enc1 1 0 R180
    u_enc2 0 1 R0
    u_enc3 1 1 MY
}

# Pitch, a grid line in x and in y through u_enc2's lower-left bump, and the offset allowed.
set bump_grid {50 26.028 228.018 0.064}
set slots {}
