Top-level routing trial
=======================

We placed four instances of the ``cabac_enc`` abstract in a 2 x 2 top (``cabac_quad``) and routed every
one of their signal pins to a port of the top. The top has no cells, no power grid and no timing. The
figures below are from ``make top-trial TOP_ABSTRACT=/var/cache/rel12-build/handoff/cabac_enc.lef`` at
commit ``fc3d195``, on the release 1.2 abstract of a clean ``make signoff`` run (sha256 ``9f732568aed5e329...``).
Three runs gave the same DEF (sha256 ``488254cb3632f2e9...``).

Floorplan
---------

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
--------------------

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
instances' pins. Both
cannot be met exactly together with the bump grid, so the bumps are off the grid by 4 nm in y and 64 nm in
x, against pads of 16 um.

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
-----

The top has 2430 ports and 2430 nets. ``core_clk``, ``ctl_clk``, ``core_rst_n``, ``ctl_rst_n``,
``scan_en`` and ``test_mode`` each go from one port at the top edge to all four instances. Every other
block port has its own top port, named ``<port>_<n>`` after instance ``u_enc<n>``, on the die edge nearest
its pin. Where the pin faces that edge (1832 ports), the port is placed straight across on the pin's
layer and track and in the pin's size, so the net is one wire. The pin placer put the other 598 (302 on
the top edge, 296 on the bottom edge) on M4 to M7. With the pin placer for every port, OpenROAD's six
markers were all on four nets whose port it had put on another layer than the pin.

Route
-----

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

Checks
------

``scripts/check_top_trial.py`` reads the routed DEF, the abstract and the technology LEF and rebuilds
every net from its wires, vias and patches. It fails on a net whose terminals are not all joined, on an
instance pin that is on no net, on a wire or via that overlaps an obstruction of the abstract inside an
instance, on a marker in the router's DRC report or in OpenROAD's ``check_drc`` of the DEF, and on a
missing or unreadable report or log. The final run::

    TOP die 402.120 x 356.040 um, 4 instances, 2430 ports, 2430 nets (6 shared)
    TOP instance pins on one net each: 2448 of 2448; nets open or partly routed: 0
    TOP wire length from the DEF: 85837.9 um, 4964 vias; M2 570.0, M3 14778.7, M4 9285.1, ...
    TOP DRC markers: router 0 (log 0, 6 iterations), OpenROAD 3; obstructed-layer hits 0
    TOP FAIL: 3 DRC markers from OpenROAD's check: 3 Lef58EolKeepOut on M4

The trial therefore fails its own check. The three markers belong to one net, ``bs_data_2[88]``, at
(192.233, 261.312) to (192.277, 261.336) um in the middle channel. They lie on an M4 wire between the M4
enclosures of a VIA34 and a VIA45, which all have the same 24 nm height, so the merged metal has no line
end there. The router's own check of the same DEF read back finds no marker. The markers of the earlier
runs were of the same kind: the six Min Width markers were patches that the router adds at vias, each
with the full width of its layer once merged with the via. Removing one such M6 patch gave a Min Area
marker in its place, and removing two M5 patches left no marker. We read these as OpenROAD's check taking a shape on its own, but the check counts
them and the item stays open.

OpenROAD's own router, tried once on the pin placer's port placement for comparison, stayed at 8
violations through its passes and was still running after 30 minutes when we stopped it.

``make top-trial-faults`` runs the check on faulty copies of its inputs, and each fails for its reason:

=======================================================  ==========================================================
Fault                                                    Check
=======================================================  ==========================================================
abstract with ``se_data[0]`` moved 0.96 um along the     4 nets open, ``se_data_0[0]`` to ``se_data_3[0]``: 2
edge                                                     terminals in 2 parts
DEF without one wire of ``bs_data_2[88]``                1 net open
DEF with the wire of ``se_data_2[0]`` run 2 um on into   1 wire on an obstructed layer inside u_enc2
u_enc2
router report with one Short marker                      1 DRC marker from the router's check
router report missing                                    no such file
router report with a line it cannot read                 cannot parse
=======================================================  ==========================================================

The picture, ``build/top_trial/cabac_quad_routed.png``, is drawn by OpenROAD from the routed DEF.

Findings on the abstract
------------------------

- The outline is not a whole number of the pin layers' common track period, so a mirrored instance
  needs a second set of tracks on M6 and M7 in the top, and the router reaches no pin off a track.
- The bump rows are not symmetric about the middle of the block (25.65 um from the south edge, 8.0 um
  from the north edge). Rows that face each other need 48.7 um between them to keep the bump grid, where
  the routing needs none.
- The bump grid and the track grid cannot both be met exactly. The trial is off the bump grid by 64 nm.
- The abstract carries no bump centres. Its M9 pins are the mesh straps under each pad, not centred on
  it, so the centres come only from the Bump array table of the integration notes.
- The pins carry no antenna data, and the kit has no antenna rules.
- The abstract obstructs no cut layer. Every metal layer is obstructed except the strips within about
  0.15 um of the pins, so a top via could sit only there. The trial has none.
- Every pin was reached from outside the outline once it was on a track. No pin was hemmed in by the
  obstructions.

Not checked
-----------

- Timing at the top, the loads and drivers that the integration notes ask for, and the skew between the
  clock pins.
- A power grid at the top and the bumps. The instances' VDD, VDD_SW and VSS pins are not connected.
- Antennas, because neither the kit nor the abstract has the data.
- DRC of the top with the sign-off deck, and the GDS merge of the four instances.
- Crosstalk between the top's wires in the middle channel.
