# TOP OF FOUR COMPACT BLOCKS IN THE SECOND CHIP'S SLOTS
# The lower row is mirrored so that both rows face each other on their south edges, as in the full-size trial.
# The integration notes (Compact derivative) keep the bumps on the chip's 50 um grid with 22.46 um between
# south edges that face each other and 28.01 um between instances side by side, so the columns are 200.000 um
# and the rows 144.230 um apart. At that pitch a column mirrored in x would put its M5 and M7 pins 14 and 10 nm
# off the other column's tracks, and the router then reaches no pin of one of them, so both columns keep their
# west edge on the west. The left column and the upper row start on a whole number of the 192 nm track period.
set top_name cabac_quad_compact
set column_x {9.984 209.984}
set row_y {19.930 164.160}
set die_width 391.958
set die_height 305.860
set placements {
    u_enc0 0 0 MX
    u_enc1 1 0 MX
    u_enc2 0 1 R0
    u_enc3 1 1 R0
}

# Grid lines through u_enc2's lower-left bump (10.995, 13.770 um in the block), and no offset allowed.
set bump_grid {50 20.979 177.930 0.0}

# Slots of 172.000 x 122.000 um, each flush with its die's edges that face the channels.
set slots {
    u_enc0 {9.974 19.700 181.974 141.700}
    u_enc1 {209.984 19.700 381.984 141.700}
    u_enc2 {9.974 164.160 181.974 286.160}
    u_enc3 {209.984 164.160 381.984 286.160}
}
