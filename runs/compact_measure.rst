Compact derivative: measure first
=================================

A second chip carries four blocks in slots of 172.000 x 122.000 um. We laid release 1.4's 850 MHz netlist out in
the slot with the 850 MHz flow, changing only the outline, the pins, the bump sources and the spare grid, and took
it through global routing and on to a routed layout. The sources were those of commit 2a8f2c5 (outline and pin
table of the derivative, bump rows phased as on the full-size die, spare pitch 22 um). The synthesized netlist
is byte-identical to release 1.3's. Full-size figures below come from release 1.3's layout, which the 850 MHz
grade of release 1.4 rebuilds byte for byte.

Outline
-------

With the full-size block's 2.16 um die margins, 3,105 sites and 435 rows are the most that fit the slot: core
167.670 x 117.450 um, die 171.990 x 121.770 um, 20,943 um2 (86.1% of the full-size die). The VDD_SW region
takes 160 rows (its share of 0.38 of the core height, as on the full-size die) and ends at y = 46.06 um.

==========================  ==========  =========
Utilization                 full-size   compact
==========================  ==========  =========
starting (floorplan)        52.9%       60.7%
placed                      54.7%       62.7%
routed (without fillers)    57.1%       65.1%
==========================  ==========  =========

The pins keep their edges, layers, sizes and order. ``scripts/pin_derive.py`` moves each edge's pins together by
a whole multiple of their track pitches (192 nm), so that they start at the low end of the edge's window as on
the full-size die: west and east pins 3.648 um down (47.184 to 120.648 um on the west), north pins 6.912 um
west (135.600 to 168.552 um).

Global route
------------

The router's global route (``5_1_grt``) had overflow in its first routes, 2,020 tracks on 1,465 gcell edges
(full-size 1,065 on 791), and none after its congestion rounds. Usage by layer:

=====  =========  =======
Layer  full-size  compact
=====  =========  =======
M2     13.4%      15.6%
M3     22.7%      25.6%
M4     25.9%      30.3%
M5     12.4%      14.0%
M6     23.1%      27.2%
M7     10.6%      12.0%
all    18.4%      21.1%
=====  =========  =======

The tightest area was at (70.7, 95.8) um, beside the context SRAM pair in the north row, at 93% of what
detailed routing can fill (full-size 85%).

.. image:: ../doc/images/cabac_enc_compact_first_placed.png

.. image:: ../doc/images/cabac_enc_compact_first_congestion.png

The map (``make layout-congestion-image``) is drawn from OpenROAD's global route of the tree stage's DEF with
the flow's layers, adjustments and obstructions, since the router writes none. That route also ended without
overflow. ``scripts/congestion_spots.py`` sorts its gcells into the zones of the floorplan:

==================  ===============  ===============  ===============
Zone                mean, full/cpt   max, full/cpt    > 80%, full/cpt
==================  ===============  ===============  ===============
region boundary     51.6 / 54.2      94.4 / 91.7      31 / 82
SRAM pin channels   47.9 / 46.8      100.0 / 88.9     260 / 8
beside SRAMs        59.3 / 62.3      100.0 / 94.3     445 / 604
west edge           48.5 / 52.7      85.7 / 86.1      13 / 17
switched region     53.5 / 55.3      91.7 / 91.9      79 / 176
always-on core      59.0 / 61.2      88.9 / 88.9      281 / 224
==================  ===============  ===============  ===============

Hot spots by cause:

- Region boundary. The 258 clamps, their enable gates and the init table's fan-out to all four engines sit in
  the rows north of the boundary. The band is fuller than on the full-size die (82 gcells over 80%, none over
  92%), and the placed picture shows the row that the boundary removes as an empty strip, as before.
- SRAM channels and pin fields. The pin channels are emptier than on the full-size die, where they reached
  100%. The fullest gcells lie beside the north row's context pair and the init table (94%), where the row's
  logic meets the channel.
- West-edge input fan-out. The 317 west pins enter 3.6 um lower and the edge strip is a little fuller (86% at
  most), with no hot spot.
- M5 and M6 straps. The grid is the full-size one: a VDD and VSS pair every 5.4 um, 0.312 um of M5 and
  0.672 um of M6, which with the wires' spacing blocks about 8 of 112 M5 tracks (7%) and 12 of 84 M6 tracks
  (14%) in each pitch. M6 is the fullest upper layer (27.2%), far from full.

No zone overflowed, so no change to macros, channels, region, straps, density or padding was needed.

Setup by path class
-------------------

``make path-classes`` at SS, func, on the global route (placement estimates of the router) and on the routed
layout (extracted, as the ECO timing view times it). Worst slack of each class in ps:

============  ========  ========  ===========  ===========
Class         GRT full  GRT cpt   routed full  routed cpt
============  ========  ========  ===========  ===========
SRAM read     45.7      54.2      54.8         76.0
carry         44.0      75.0      58.9         82.9
bit writer    57.1      55.4      70.1         81.3
binarizer     44.3      55.3      61.2         84.0
rate control  64.4      54.6      92.0         87.8
AXI, control  136.6     103.8     --           138.4
ports         --        59.6      --           148.1
============  ========  ========  ===========  ===========

No class came within 50 ps of failing. The shorter die shortens the tree: on the SRAM read path the SRAM is
clocked 21.8 ps after the capture register, against 37.5 ps on the full-size die, and the cells of the path are
the same (21 levels, 806 ps). Setup repair after the tree inserted 525 buffers, against 2,849 on the full-size
die.

Buffers
-------

================================  =========  =======
Cells (routed)                    full-size  compact
================================  =========  =======
hold buffers after the tree       3,403      3,481
hold buffers after global route   2,052      1,679
hold buffers after routing        0          1
rebuffered nets' buffers          2,277      1,499
repair buffers after the tree     2,849      525
slew buffers                      146        250
================================  =========  =======

Sign-off on this layout
-----------------------

``signoff run signoff/cabac_enc_compact.toml --only slack,electrical,clocks,ir,power,goals,placement,routing``:
setup +76.0 ps at SS, hold +11.7 ps at FF, cell power 8.66 mW, cell area 9,257.6 um2, die 20,943 um2, every
check passed. The drop was 1.48% on VDD, 0.90% on VDD_SW and 1.08% on VSS, within the specification's 2.4% but
twice the full-size block's VDD drop.

What followed
-------------

Two causes remained, each fixed on a layout of its own, and the second fix uncovered a third:

============================================  ============================================  =========================
Cause                                         Change                                        Gain
============================================  ============================================  =========================
Bump rows phased through the region's middle  ``BUMP_ROWS = most``: three rows phased so     VDD 1.48 to 0.90%, VSS
leave two rows on the 121.8 um die, with two  that one lies over the region, as on the      1.08 to 0.89%, VDD_SW
VDD bumps for the whole always-on domain      full-size die (4 VDD, 2 VDD_SW, 6 VSS)        0.90% (commit 2b829de)
Spare grid of 22 um gives three rows of       ``SPARE_PITCH = 20``: four rows, 48 clusters  720 spare and tie cells,
clusters in the always-on band, 40 clusters,  as on the full-size die                       1.1% of the cells;
600 cells, under 1% of the routed cells                                                     farthest cell 21.3 um
                                                                                            (commit 43455a8)
Routed hold repair reads the fast corner      ``ROUTED_HOLD_MARGIN = 15`` (12 on the        hold at FF +9.9 to
from the clock balance's one extraction, and  full-size die): 162 endpoints read under      +13.5 ps, setup +70.4
put ``scan_in[8]`` to engine 1's skid buffer  15 ps, 189 hold buffers                       ps unchanged (commit
2 to 3 ps above sign-off's reading                                                          5bb2cd0)
============================================  ============================================  =========================

The layout with the 20 um spare grid ran the whole sign-off: every check passed but the hold goal (+9.9 ps in
func_sw_off at FF, against 10 ps), on the path above. The hold fix was judged by sign-off's slack and power
checks alone, and the release run then signed off the derivative's layout from it (run record Release 1.5).

Not checked here: DRC, LVS and the function checks on the first layout and on the bump-row layout (they ran on
the spare-grid layout and on the release's).
