Top-level routing trials
========================

We place four instances of a block's abstract in a 2 x 2 top and route every one of their signal pins to a port
of the top, once for the 850 MHz grade (``cabac_quad``, since release 1.2) and once for the compact derivative in
the second chip's slots (``cabac_quad_compact``, since release 1.6). The tops have no cells, no power grid and no
timing. ``make top-trial`` runs both, with the setup in ``flow/top_trial.tcl`` and each trial's floorplan in its
own file. Unless a section says otherwise, the figures are from ``make top-trial`` at commit ``892689c`` on the
abstracts and bump tables of release 1.5's clean build, and the release 1.6 run (run record Release 1.6) gave the
same routed DEFs byte for byte: ``488254cb3632f2e9...`` for the full-size top, as in releases 1.2 to 1.5, and
``355ea114e0fdfbe8...`` for the compact one.

Both trials route without global-route overflow and end with no marker from the router's own check. OpenROAD's
DRC check of the same DEFs reports 3 and 4 markers. These come from the way that check cuts the die into
windows, not from the wires (OpenROAD's markers, below), and after three attempts to remove them they stand as
open items in ``signoff/pending`` with their count.

Full-size trial
---------------

Floorplan
~~~~~~~~~

The south edge has no pins, so the lower row is mirrored and both rows face each other across the
channel between their south edges. The right column is mirrored as well, so that every west edge, with
317 of the 612 signal pins, faces a die edge. The east edges (148 pins each) face the middle channel and
the north edges (147 pins each, both clocks, both resets and the test pins among them) face the top and
bottom edges.

========  ===========  ================  =========================================
Instance  Orientation  Origin (um)       West edge faces
========  ===========  ================  =========================================
u_enc0    MX           9.984, 20.022     die, left
u_enc1    R180         210.048, 20.022   die, right
u_enc2    R0           9.984, 202.368    die, left
u_enc3    MY           210.048, 202.368  die, right
========  ===========  ================  =========================================

The die is 402.120 x 356.040 um (143,170 um2, 68% of it the four instances). The channels were sized as
follows. A vertical layer gives 27.8 (M3), 20.8 (M5) and 15.6 (M7) tracks per um, 64.2 together, and the
horizontal layers M2, M4 and M6 as many. We plan on half of them.

=========================  =========  ==========================================  ==============================
Channel                    Width, um  Carries                                     Sized by
=========================  =========  ==========================================  ==============================
middle, vertical           17.976     the east pins of two instances (296 nets)   302 nets need 9.4 um at half
                                      and the 6 shared nets                       use; the bump grid (below)
                                                                                  sets the column pitch to
                                                                                  200.064 um
between the south edges    48.696     the 6 shared nets, in the middle channel    the bump grid alone
top and bottom             20.022     north pins straight out, east-pin nets      302 ports need 16.6 um of edge
                                      spread to their ports                       at two tracks on M5 and M7;
                                                                                  we kept 20 um for the trial
left and right             9.984      west pins straight out                      none; kept on the 0.192 um
                                                                                  track period
=========================  =========  ==========================================  ==============================

In the routed top the middle channel carries 302 nets across y = 300 um (77 wires on M3, 115 on M5 and
110 on M7), about a quarter of its tracks. Fewer than ten wires cross the top channel sideways, because
the pin placer put the east-pin ports right above the middle channel, so 5 um would have done there.

Bump grid and tracks
~~~~~~~~~~~~~~~~~~~~

The integration notes (Power) ask that every instance's bump centres fall on the chip's 50 um grid. The
bump rows lie 25.65 um from the south edge and 8.0 um from the north edge. Two rows that face each other
on their south edges are therefore on one grid only if the channel between them is 48.7 um (or 50 um
more). In x the bumps lie 16.044 um from both the west and the east edge, so the column pitch must be a
whole number of 50 um, here 200 um.

The router reaches a pin of a block only from a track of the pin's layer. The block's pins are on its own
tracks (offsets 12 nm on M4 and M5, 16 nm on M6 and M7, pitches 48 and 64 nm), but the outline is not a
whole number of the 192 nm period of both. A mirrored instance therefore cannot have its pins of both
layers on one set of tracks: in y the M4 and M6 pins of u_enc0 and u_enc1, in x the M5 and M7 pins of
u_enc1 and u_enc3. We keep the kit's tracks, which fit every pin on M4 and M5 and the M6 and M7 pins of
the instances not mirrored in that axis, and add a second set on M6 and M7 through the mirrored
instances' pins. Both cannot be met exactly together with the bump grid, so the bumps are off the grid by 4
nm in y and 64 nm in x, against pads of 16 um. The runs that settled the tracks and ports were made in release
1.2, on its abstract:

=====================================================  ==================  ============  ============  =============
Run                                                    Pins without        Router        OpenROAD's    Wire, um /
                                                       access              markers       markers       vias
=====================================================  ==================  ============  ============  =============
kit's tracks only, columns 200.000 um apart            1224 (DRT-0073)     not routed    --            --
second M6 and M7 tracks, M7 sets 8 nm apart            124, all M7 pins    not routed    --            --
                                                       of u_enc0 and
                                                       u_enc2
M7 sets 24 nm apart (columns 200.064 um), pin placer   0                   0             6             85,851 / 7,104
for every port
ports straight across, moved to the first track set    0                   0             8             --
ports straight across on the pin's own track (final)   0                   0             3             85,838 / 4,964
=====================================================  ==================  ============  ============  =============

Ports
~~~~~

The top has 2430 ports and 2430 nets. ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``,
``scan_en`` and ``test_mode`` each go from one port at the top edge to all four instances. Every other
block port has its own top port, named ``<port>_<n>`` after instance ``u_enc<n>``, on the die edge nearest
its pin. Where the pin faces that edge (1832 ports), the port is placed straight across on the pin's
layer and track and in the pin's size, so the net is one wire. The pin placer put the other 598 (302 on
the top edge, 296 on the bottom edge) on M4 to M7. With the pin placer for every port, OpenROAD's six
markers were all on four nets whose port it had put on another layer than the pin.

Route
~~~~~

The route used M2 to M7, M8 and M9 being left to the supplies. Global routing found no overflow (1.49% of
the resources used, at most 106% in one cell at the north-west corner of u_enc3) and 88,565 um of wire.
Detailed routing went from 302 violations in its first pass to none in its sixth::

    [INFO DRT-0199]   Number of violations = 302.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 85837 um.
    Total number of vias = 4964.

======  =========  =====
Layer   Wire, um   Share
======  =========  =====
M2      570        1%
M3      14,779     17%
M4      9,285      11%
M5      28,049     33%
M6      7,000      8%
M7      26,155     30%
======  =========  =====

Global routing took under 0.6 s and detailed routing 0.62 to 0.84 s of wall time on 4 threads, and the
whole make target about 5 s.

Second chip's trial
-------------------

Floorplan and slots
~~~~~~~~~~~~~~~~~~~

The second chip takes ``cabac_enc_compact`` in slots of 172.000 x 122.000 um. The integration notes (Compact
derivative) keep its bump centres on the chip's 50 um grid with 22.46 um between south edges that face each
other and 28.01 um between instances side by side, so we use exactly those gaps: the columns are 200.000 um and
the rows 144.230 um apart. The lower row is mirrored, so that the rows face each other on their pinless south
edges, as in the full-size trial. Each slot is flush with its die on the sides that face the channels.

========  ===========  ================  ====================================  ===================
Instance  Orientation  Origin (um)       Slot (um)                             West edge faces
========  ===========  ================  ====================================  ===================
u_enc0    MX           9.984, 19.930     9.974, 19.700 to 181.974, 141.700     die, left
u_enc1    MX           209.984, 19.930   209.984, 19.700 to 381.984, 141.700   middle channel
u_enc2    R0           9.984, 164.160    9.974, 164.160 to 181.974, 286.160    die, left
u_enc3    R0           209.984, 164.160  209.984, 164.160 to 381.984, 286.160  middle channel
========  ===========  ================  ====================================  ===================

The die is 391.958 x 305.860 um (119,884 um2, 70% of it the four instances). The left column and the upper row
start on a whole number of the 192 nm track period, so their pins lie on the kit's tracks.

Unlike the full-size trial, the right column is not mirrored. At a column pitch of 200.000 um a mirrored
column puts its M5 and M7 pins 14 and 10 nm off the other column's tracks, because the die's width, 171.990 um,
is 6 nm over a whole number of the M5 pitch and 22 nm over one of the M7 pitch. With a set of tracks added
through the mirrored pins, the router found no access point for 294 pins, those of one column on each layer
(the full-size trial of release 1.2 lost the unmirrored instances' M7 pins in the same way with two sets 8 nm
apart); with no set added, for 1,285. Unmirrored, the two columns' M7 pins share the kit's tracks and their M5 pins lie
16 nm apart, and every pin was reached. The right column's west edges, 317 pins each, then face the middle
channel, which carries 465 nets of each row (317 and 148) to ports at the top and bottom edges.

Bumps
~~~~~

The bump table of the derivative's layout (``bumps.csv`` of its routed layout, three rows of four) puts the
bumps 10.995 um from the west and east edges and 13.77 um from the south edge. In the trial every one of the 48
bump centres lies on the grid through u_enc2's lower-left bump, x = 20.979 + 50 i and y = 27.930 + 50 j um,
with no offset::

    TOP bumps: 48 centres, largest offset from the 50 um grid 0.000 um (allowed 0.000)
    TOP slots: 4 of 172.000 x 122.000 um, 4 dies inside their own; gaps between dies 22.460, 28.010 um

The full-size trial's check reads its bumps the same way and finds them within 64 nm of the grid, as its
floorplan intends.

Tracks, ports and route
~~~~~~~~~~~~~~~~~~~~~~~

The setup now adds a set of tracks on a layer wherever an instance's pins miss the kit's, computed from the
placed pins rather than written out. In the full-size trial it adds the same two sets as before (M6 and M7,
offset 0.056 um), and the routed DEF is unchanged. In the compact trial it adds sets on M4 (offset 0.040), M5
(0.044) and M6 (0.052).

Ports follow the full-size rules: 1,494 ports lie straight across from their pins, and the pin placer put 471
on the top edge and 465 on the bottom edge. Global routing found no overflow (2.18% of the resources used, at
most 118% in one cell at the top of the middle channel) and 100,594 um of wire. Detailed routing went from 291
violations in its first pass to none in its sixth:

======  =========  =====
Layer   Wire, um   Share
======  =========  =====
M2      893        1%
M3      13,452     14%
M4      9,872      10%
M5      44,410     46%
M6      8,105      8%
M7      20,776     21%
======  =========  =====

The route is 97,507 um long with 5,524 vias, 14% longer than the full-size trial's, because the right column's
west pins now run the length of the middle channel.

OpenROAD's markers
------------------

What the check sees
~~~~~~~~~~~~~~~~~~~

The full-size trial's three markers (``Lef58EolKeepOut`` on M4, net ``bs_data_2[88]``, at 192.233 to 192.277,
261.312 to 261.336 um) lie on a jog where the net climbs from M3 to M5: a VIA34 at x = 192.213 and a VIA45 at
x = 192.300, joined by an M4 wire at y = 261.324. The VIA34's M4 enclosure (40 x 24 nm), the VIA45's (46 x 24
nm) and the wire (24 nm wide) merge into one rectangle of 130 x 24 nm.

The technology LEF gives M4 ``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048 CORNERONLY``: a line end narrower
than 25 nm keeps the corners of other metal out of a region 48 nm ahead of it, 48 nm behind it and 24.25 nm to
its sides. The merged rectangle has its line ends at x = 192.193 and 192.323, with no other metal within reach.
The markers instead cover the 44 nm between the two enclosures, so the check took the enclosures as shapes of
their own, without the wire between them.

Why the two checks differ
~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's check works in windows of 7 x 7 gcells of the DEF's grid, and a window loads a shape only if the
shape's box reaches into it. A via's box spans its metal on both layers, and the VIA34's M3 enclosure (34 nm
tall) and the VIA45's M5 enclosure (46 nm tall) reach 5 and 11 nm further down than the M4 wire between them.
Where a window's edge runs in that band, the window holds both vias and not the wire. The router's own check
takes each net whole. We found this as follows, on the net cut out into a DEF of its own with the same gcell
grid:

- The net alone gives the same three markers. So does the pair of vias with the M4 wire alone, at every
  spacing from 44 to 88 nm, and neither via alone does.
- Moving the gcell grid's origin in 1 nm steps, the markers appear at exactly five positions, -3 to +1 nm: the
  width of the band that the VIA34's enclosure leaves (17 minus 12 nm). Moving the net instead gives the same
  five positions, and moving it by whole gcells gives the markers again only after 7 of them.
- The same M3 to M5 jog occurs 51 times in the full-size top with spacings of 44 to 88 nm, one of them
  (``bs_data_0[18]``) with the very same geometry 2.16 um to the right and 172.464 um lower, and only this one
  is marked.

The compact trial's four markers (three Min Width on M5 in ``se_data_3[33]``, ``cx_valid_1`` and
``se_data_1[234]``, and one Corner Spacing on M5 between ``se_data_3[167]`` and ``se_data_3[183]``) behave the
same way: each net or pair cut out alone gives its marker, and moving the gcell grid by 0.1 um in y (or in x for
the Corner Spacing) removes it.

``scripts/top_drc_windows.py`` runs OpenROAD's check on a routed DEF with the gcell grid moved. On the two
trials' DEFs, unchanged, it gives:

=======================  ==================================================  ======================================
Grid moved by (nm)       Full-size trial                                     Compact trial
=======================  ==================================================  ======================================
0, 0 (as routed)         3 (3 EOL keep-out, M4)                              4 (1 corner spacing, 3 min width, M5)
100, 0                   5                                                   8
0, 100                   1                                                   1
285, 285                 7                                                   6
0, 30                    0                                                   1
30, 0                    6                                                   6
=======================  ==================================================  ======================================

The same wires give 0 to 7 markers by where the windows fall, so the count says nothing about the layout.

Three attempts
~~~~~~~~~~~~~~

Each attempt changes the trial's setup at a cause that the diagnosis points to, and is judged on both trials
by the six window positions of the table above. A fix would have to read 0 at all of them. The attempts ran on
copies of ``flow/top_trial.tcl`` with the one change named, on release 1.5's abstracts.

======================================  ================================  ==============================  ============
Attempt                                 Full-size: markers at the six     Compact: markers at the six     Wire, vias
                                        positions                         positions                       (full-size)
======================================  ================================  ==============================  ============
as released (M2 to M7, kit's tracks)    3, 5, 1, 7, 0, 6                  4, 8, 1, 6, 1, 6                85,837 um,
                                                                                                          4,964
1. signal layers M4 to M7, so that      2, 4, 2, 19, 12, 9                25, 30, 11, 22, 20, 27          87,122 um,
   no M4 jog joins an M3 and an M5                                                                        7,599
   wire
2. a second set of M3 tracks on         0, 3, 3, 6, 5, 12                 17, 12, 16, 4, 18, 12           85,835 um,
   M5's, so that a change between M3                                                                      6,138
   and M5 can stack its vias
3. OpenROAD's own detailed router,      not routed: 8 to 10 violations    not tried                       --
   whose rule engine is its check's,    of its own from the 5th to the
   on the full-size top                 46th pass, stopped after 40 min
======================================  ================================  ==============================  ============

The first attempt removed every M4 jog between an M3 and an M5 wire (51 in the full-size top, 78 in the compact
one, none after), and with it the end-of-line markers, but the same windows then cut M6 and M7 jogs, and the
compact top needed 2.6 times the vias. The second read 0 on the full-size top as routed, but left 111 such jogs
and read up to 12 markers with the windows moved, so its 0 would only have been luck. The third, with the same ports and guides
on 4 threads, went from 29,058 violations in its first pass to 9 in its fifth and then stayed between 8 and 10
through 41 more passes, until the run's limit of 40 minutes stopped it (as in release 1.2, when it stayed at 8
for 30 minutes), so it never reached a DEF for the check. It was not tried on the compact top.

We keep the released setup. Each trial's markers stand in ``signoff/pending`` with their count
(``cabac_quad:top_trial:openroad_drc``, 3 markers, and ``cabac_quad_compact:top_trial:openroad_drc``, 4
markers). The trial's check prints them as open and still fails if the count differs from the row's, if the
row stays once the markers are gone, or on any marker of the router's.

Checks
------

``scripts/check_top_trial.py`` reads the routed DEF, the abstract and the technology LEF and rebuilds
every net from its wires, vias and patches. It fails on a net whose terminals are not all joined, on an
instance pin that is on no net, on a wire or via that overlaps an obstruction of the abstract inside an
instance, on a marker in the router's DRC report, on OpenROAD's markers unless ``signoff/pending`` lists exactly
their count, on a bump centre off the chip's grid by more than the trial allows, on a die outside its slot or a
slot of the wrong size, and on a missing or unreadable report or log. The release run's checks::

    TOP die 402.120 x 356.040 um, 4 instances, 2430 ports, 2430 nets (6 shared)
    TOP instance pins on one net each: 2448 of 2448; nets open or partly routed: 0
    TOP DRC markers: router 0 (log 0, 6 iterations), OpenROAD 3; obstructed-layer hits 0
    TOP OPEN

    TOP die 391.958 x 305.860 um, 4 instances, 2430 ports, 2430 nets (6 shared)
    TOP instance pins on one net each: 2448 of 2448; nets open or partly routed: 0
    TOP DRC markers: router 0 (log 0, 6 iterations), OpenROAD 4; obstructed-layer hits 0
    TOP OPEN

``make top-trial-faults`` runs the check of each trial on faulty copies of its inputs, and each fails for its
reason on both trials:

=======================================================  ==========================================================
Fault                                                    Check
=======================================================  ==========================================================
abstract with ``se_data[0]`` moved 0.96 um along the     4 nets open, ``se_data_0[0]`` to ``se_data_3[0]``: 2
edge                                                     terminals in 2 parts
DEF without one wire of ``bs_data_2[88]``                1 net open
DEF with the wire of ``se_data_2[0]`` run 2 um on into   1 wire on an obstructed layer inside u_enc2
u_enc2
DEF with u_enc3 moved 0.3 um east                        bump off the chip's grid (and, in the compact trial, the
                                                         die outside its slot)
router report with one Short marker                      1 DRC marker from the router's check
router report missing                                    no such file
router report with a line it cannot read                 cannot parse
open-item list that gives 999 markers                    the row lists 999 markers, the check found 3 (or 4)
=======================================================  ==========================================================

The pictures, ``doc/images/cabac_quad_routed.png`` and ``doc/images/cabac_quad_compact_routed.png``, are drawn
by OpenROAD from the routed DEFs (``make top-trial-pictures``).

GDS and the kit's deck
----------------------

Each trial writes the top's GDS with the four instances taken from the block's GDS (``scripts/top_gds.py``), its
dates set to zero. The merge leaves no empty cell but the three SRAM macros, which both blocks place and the
chip takes from the memory library: 195 cells for the full-size top and 209 for the compact one, in about 3 s.

We did not run the merged GDS through the KLayout deck that sign-off uses for a block. Sign-off runs that deck
only through a block's configuration, which the tops do not have, and the deck on its own has no way to tell
the kit's cells' own breaks and shapes cut at a window's edge from a fault of the top. On one 10 x 10 um window of
the full-size merge inside an instance it took 51 s and reported 1,448 markers, nearly all of them in the kit's
cells, so a flat run of the whole merge (about 1,400 such windows) was neither feasible nor readable.

Findings on the abstracts
-------------------------

- The outline is not a whole number of the pin layers' common track period, so a mirrored instance
  needs a second set of tracks in the top, and the router reaches no pin off a track.
- The full-size block's bump rows are not symmetric about the middle of the block (25.65 um from the south
  edge, 8.0 um from the north edge). Rows that face each other need 48.7 um between them to keep the bump
  grid, where the routing needs none. The derivative's rows (13.77 um and 8.0 um) need 22.46 um.
- In the full-size trial the bump grid and the track grid cannot both be met exactly, and the trial is off the
  bump grid by 64 nm. The compact trial meets both exactly, with unmirrored columns.
- The derivative's width puts a column mirrored at the 200 um pitch 10 to 14 nm off the other column's M5 and
  M7 tracks, too close for the router to use both sets. A chip that mirrors a column of derivatives must space
  the columns so that the sets lie further apart, or route the mirrored pins off track.
- The abstracts carry no bump centres. Their M9 pins are the mesh straps under each pad, not centred on
  it, so the centres come from the layout's bump table and the integration notes.
- The pins carry no antenna data, and the kit has no antenna rules.
- The abstracts obstruct no cut layer. Every metal layer is obstructed except the strips within about
  0.15 um of the pins, so a top via could sit only there. The trials have none.

Not checked
-----------

- Timing at the tops, the loads and drivers that the integration notes ask for, and the skew between the
  clock pins.
- A power grid at the tops and the bumps. The instances' VDD, VDD_SW and VSS pins are not connected.
- Antennas, because neither the kit nor the abstracts have the data.
- DRC of the merged tops with the sign-off deck (above).
- Crosstalk between the tops' wires in the middle channels.
