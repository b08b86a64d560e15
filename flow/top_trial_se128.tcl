# TOP OF FOUR 128-RECORD BLOCKS
# The derivative has the full-size block's outline, pins and bumps, so the full-size top stands as it is with
# the derivative's abstract in its slots.
source [file join [file dirname [info script]] top_trial_cabac_enc.tcl]
set top_name cabac_quad_se128
