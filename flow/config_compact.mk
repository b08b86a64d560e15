# COMPACT DERIVATIVE
# cabac_enc_compact: the same netlist and flow as the 850 MHz grade in an outline that fits a slot of
# 172.000 x 122.000 um. Only what the outline changes is set again here; the rest is the full-size block's.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# OUTLINE
# With the full-size block's 2.16 um die margins, 3,105 sites (167.670 um) and 435 rows (117.450 um) are the
# most that fit: die 171.990 x 121.770 um, 20,943 um2. The north margin stays 2.16 um, since the bump row
# nearest the north edge has its pad on the die without more.
export FROZEN_CORE_ROWS = 435
export FROZEN_CORE_SITES = 3105
export DIE_MAX = 172.000 122.000

# PINS
# The full-size block's pins on the same edges and in the same order, moved for the shorter edges by
# scripts/pin_derive.py (make pins-compact).
export FROZEN_PINS = $(FLOW_DIR)/pins_compact.csv

# FLOORPLAN CHECK
# The band that the floorplan check holds the placed utilization to (starting 60.7%).
export UTILIZATION_BAND = 59.0 66.0

# SPARE CELLS
# At the full-size pitch of 22 um the always-on band of the shorter core takes three rows of clusters, 40 in
# all, which is under 1% of the routed cells. At 20 um it takes four, and the block keeps 48 clusters.
export SPARE_PITCH = 20

# BUMPS
# Phased through the region's middle as on the full-size die, the 50 um array has two rows here, with two VDD
# bumps for the whole always-on domain. Phased for the most rows, it has three, as on the full-size die.
export BUMP_ROWS = most

# ROUTED HOLD REPAIR
# The repair on routed wires reads the fast corner from the one extraction that the clock balance makes,
# which put a scan-in port path (scan_in[8] to engine 1's skid buffer) 2 to 3 ps above what sign-off reads
# at FF: 9.9 ps in func_sw_off on the layout with the 20 um spare grid. The derivative repairs to 15 ps.
export ROUTED_HOLD_MARGIN = 15
