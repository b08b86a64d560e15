# 128-RECORD DERIVATIVE
# cabac_enc_se128: the 850 MHz grade with a 128x64 register file under each engine's record FIFO. Outline,
# pins, bumps, region and every setting are the full-size block's; only the macros' roles and sizes differ.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The FIFO and context macros share a master, so the placement script and the floorplan check tell them apart
# by instance path. F0 to F3 stand 33.6 um high, level with C0 to C3.
export FIFO_MACRO = fakeregfile_128x64

# ROUTED HOLD REPAIR
# The repair on routed wires reads the fast corner from the one extraction that the clock balance makes, and
# left the worst hold at 10.9 ps at FF in sign-off where it aimed at 12 ps. The derivative repairs to 15 ps, as
# the compact derivative does.
export ROUTED_HOLD_MARGIN = 15
