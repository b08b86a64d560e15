Router markers at the SRAM pin edges
=====================================

Global routing had no overflow in any of these runs (18% of the resources used, 12 tracks over after the
first pass and none at the end). Detailed routing left markers that its own rounds did not clear, all at
the SRAM pin edges.

First route
-----------

905 markers, 880 of them on M4 at x 102.2 um, the east pin edges of ctx1 and ctx2::

    Violations left: 488 Metal Spacing on M4, 197 Lef58SpacingEndOfLine on M4, 99 Corner Spacing on M4,
    96 Lef58EolKeepOut on M4, ...
      28 at ( 102.11 118.08 ) - ( 102.24 119.40 ): pins or wires hemmed in by obstructions or supply wires

The SRAM pins are 24 nm stubs on M4 at the macro edge, with the supply stripes on M4 starting 24 nm
inside them. At ctx1 and ctx2 an M5 track ran over the pins, and the router reached the pins with vias on
that track whose M4 enclosure broke the spacing to the stripe ends. The FIFO and row macros, whose pins no
M5 track crossed, had no markers. ``flow/macro_place.tcl`` now moves a macro group by whole sites until no
M5 track crosses a pin.

Back-to-back pairs
------------------

That left 14 markers, 12 of them spacing on M1, M2 and M3 between the two macros of each back-to-back pair.
On the next site boundary the pair stood 10 nm apart, under the 18 nm spacing of those layers. The second
macro is now placed off the site grid, 20 to 53 nm from the first, which keeps the gap under one site as
the floorplan check asks. The next route had no marker.

Leftovers
---------

Later runs, with the same floorplan and small changes to the clock tree hook, left 1 to 7 markers: M5
end-of-line and a short where an M5 track ran 2 or 6 nm outside a pin edge (ctx1, ctx3), and a corner
spacing marker on M1 at an AOI221 pin of ``u_bit_writer`` in one engine or another in every run. A short
stops the final extraction::

    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Two hooks after detailed routing were tried and dropped. Taking the wires of the marked nets away and
routing them again from new guides left the pins walled in (4 opens). Calling the router again on its own
wires kept the same 7 markers three times. The floorplan and the layers were changed instead:

- Every M5 track keeps 8 nm clear of every SRAM pin. For the pairs this needs the 53 nm gap.
- Signals route from M2 up. M1 pins are reached by vias from M2, and no signal wire is drawn on M1, which
  had carried 560 um in all.

The hook after detailed routing still calls the router up to three more times while markers remain.

Final netlist
-------------

The next netlist (12,247 registers, a slightly smaller outline) left 3 markers at the west pin edge of
ctx0, and the three further calls did not clear them::

    violation type: Metal Spacing
        srcs: net:g_engine\[0\].u_engine.u_backend.u_ctx_store._0164_ net:VDD
        bbox = (85.3680, 110.6640) - (85.4040, 110.6880) on Layer M4

Here no M5 track crossed the pin, but one ran 12 nm inside its inner end. The router dropped a via there
and jogged into the pin on M4, against the first VDD stripe of the macro. Before global routing, M5 is
now obstructed over a strip along each SRAM pin edge (72 nm outside the macro to 120 nm inside), so that
every pin is reached on M4 from its channel. The flow deletes routing obstructions before it writes the
final DEF. The route that followed had no marker after its third round.

==========================================  =======  ===========================================
Run                                         Markers  Where
==========================================  =======  ===========================================
pairs on site boundaries                    905      M4 at ctx1 and ctx2 pin edges
no M5 track over a pin                      14       between the macros of each pair
pairs 24 nm apart                           0
SRAM clock buffers at the pins              7        M5 short at ctx3, M1 at an AOI221 pin
SRAM clock buffers at the leaf buffers      4        M5 at ctx1 (track 2 nm out), M1
8 nm track clearance, signals from M2       0
final netlist, same floorplan rules         3        M4 at ctx0, via from M5 inside the macro
M5 obstructed along the pin edges           0
==========================================  =======  ===========================================

Open
----

The floorplan check still holds the older rules, and fails on the final placed design::

    FAIL routing layers M2..M7, not M1..M7
    FAIL fifo1 at x 27.205 um is off the site grid
    FAIL ctx1 at x 93.733 um is off the site grid
    FAIL fifo2 at x 27.205 um is off the site grid
    FAIL ctx2 at x 93.733 um is off the site grid
    93 passed, 5 failed

Either the check takes the second macro of a pair off the site grid and signals from M2, or the two
changes above are undone and the markers come back. Nothing else in the check failed.
