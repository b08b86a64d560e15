Release 1.6
===========

Release 1.6 is the integration package for both chips. It changes no layout: the 850 MHz grade, the 1.0 GHz
grade and the compact derivative are built from the same sources with the same settings as in release 1.5, and
their netlists and routed DEFs are byte-identical to release 1.5's. What it adds:

- a top-level routing trial of the compact derivative in the second chip's slots, beside the full-size trial,
  and the cause of the full-size trial's three markers (run record Top-level routing trials);
- ``make gds-library``, which merges the 850 MHz grade's and the derivative's GDS into one library and checks
  it, with a unit test;
- GDS files whose date records are zero, so that two builds of one commit give the same bytes;
- each layout's timing models compared with those of the release that last changed it;
- a short README, with the release narratives moved to the release notes.

Release run
-----------

``make signoff`` ran once, as one command, in a clean checkout of commit ``892689c`` with ``build/`` linked to
an empty folder. It laid out both grades and the derivative one after the other, ran each one's sign-off, own
checks and hand-off views side by side, compared the timing models, ran both top-level trials with their faults
test on the abstracts that it had just written, and checked the library of both blocks. It ended with exit 0
after 73 minutes (it shared the machine for its first 25 minutes with the third marker attempt below)::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on each layout (QP latency, the floorplan check on the placed and routed layout, UPF on
the placed and routed layout, unknowns after reset, both power-off simulations, the UPF read, scan shift, power
ratio, clock report, ECO timing view, clock-pin skew, power breakdown, hold buffers by kind, clock trees and
SLVT share), and so did every hand-off read-back (GDS, LEF, netlists, both SPEF files, UPF and the four timing
models of each). The run recorded its figures, and ``runs/signoff.csv`` came out unchanged, so every figure of
the three layouts is release 1.5's (run record Release 1.5, and the README's targets table).

The timing models of each layout equal those of the release that last changed it, arc for arc:

==================  ===================  ==========================================  ===========
Models of           Compared with        Arcs and capacitances (func, func_sw_off)   Moved
==================  ===================  ==========================================  ===========
850 MHz grade       release 1.3's        6,364 and 5,724 at SS and at FF             0
1.0 GHz grade       release 1.4's        6,364 and 5,724 at SS and at FF             0
compact derivative  release 1.5's        6,364 and 5,724 at SS and at FF             0
==================  ===================  ==========================================  ===========

Against release 1.5
-------------------

==================  ====================  ====================  ====================
sha256 (first 16)   850 MHz               1.0 GHz               compact
==================  ====================  ====================  ====================
routed netlist      ``e2aed9a2c6d9e97f``  ``3a9c05626cdefc60``  ``068c554a8a223c62``
routed DEF          ``5aa367bbaa0ea739``  ``433fa6739e708797``  ``248ac1d64b26143f``
==================  ====================  ====================  ====================

Each of these equals release 1.5's file, and so do both LEF abstracts. The GDS files now differ from release
1.5's in their date records alone. ``scripts/gds_dates.py compare`` walks both streams record by record:

=========  =========================================================
Layout     Release 1.5's ``6_final.gds`` against release 1.6's
=========  =========================================================
850 MHz    differ in dates only (186 of 8,771,731 records)
1.0 GHz    differ in dates only (199 of 8,860,541 records)
compact    differ in dates only (200 of 8,675,359 records)
=========  =========================================================

The records that differ are the library's BGNLIB record and each structure's BGNSTR record, whose 12 date
fields KLayout fills with the time of the merge. Release 1.6 writes them as zero. With its dates set to zero,
release 1.5's 850 MHz GDS (as well as release 1.4's) has the same sha256 as release 1.6's,
``8b0a1194aff63081...``.

GDS that rebuilds byte for byte
-------------------------------

``make layout-finish`` sets the dates of the flow's merged GDS and of its final copy to zero right after the
merge, so sign-off's ``drc`` and ``lvs`` read the rewritten file, and both passed on all three layouts. The
hand-off copies, the top-level trials' GDS and the library are written from it and have their dates set to zero
too. A second ``make signoff`` in another clean checkout of ``892689c`` gave these files:

=====================================  ================================================================  ===========
GDS                                    sha256, both builds                                               two builds
=====================================  ================================================================  ===========
850 MHz, merged (``6_1_merged.gds``)   8b0a1194aff63081fcc9f27ca883bd921c15463758750d940972925a56e4ac7e  equal
850 MHz, sign-off's (``6_final.gds``)  8b0a1194aff63081fcc9f27ca883bd921c15463758750d940972925a56e4ac7e  equal
850 MHz, hand-off                      8b0a1194aff63081fcc9f27ca883bd921c15463758750d940972925a56e4ac7e  equal
1.0 GHz, merged                        a1e5590c68613f2dc4431d787c2881d22c13f130a0661d5550d6c3e1d4a913e6  equal
1.0 GHz, sign-off's                    a1e5590c68613f2dc4431d787c2881d22c13f130a0661d5550d6c3e1d4a913e6  equal
1.0 GHz, hand-off                      a1e5590c68613f2dc4431d787c2881d22c13f130a0661d5550d6c3e1d4a913e6  equal
compact, merged                        1fc78c26ada607e35a336bad0d9151a3a4720aed839011852c3b3fd5968fa0c0  equal
compact, sign-off's                    1fc78c26ada607e35a336bad0d9151a3a4720aed839011852c3b3fd5968fa0c0  equal
compact, hand-off (renamed)            ea8ac78bf2b5c9ad3121ed16ae3e1303ddde3ecbac72251179e0b75cdc8e5fd3  equal
full-size top-level trial              d3191d58bf0935f3f2cdf8fef8cc9967c76cfec514595286ec38b4f967d8c32d  equal
compact top-level trial                c19409f2cd911ac25eb156dfb7b0c80514e7a4fa1097dc96872fcf2b0e2eb89c  equal
library of both blocks                 eda7ff666e5e638460c2f586eaaff0dfb6f9852be331d87191ccc2865297088b  equal
=====================================  ================================================================  ===========

The second run ended with exit 0 after 69 minutes, with the same three **SIGNOFF PASS** lines, both trials open on
the same markers and the library check passing. Within a layout the merged
file, sign-off's copy and (for the grades) the hand-off copy are the same file. The window cuts that sign-off
writes for its own deck are sign-off's files, not the flow's, and carry their own dates: none of the 155 was
equal between the two runs.

Library of both blocks
----------------------

``make gds-library`` merged the 850 MHz grade's and the derivative's GDS in the release run::

    GDS: referenced but defined in neither file, so not compared: fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
    GDS: 185 cells defined in A, 199 in B, 166 in both (166 equal), 19 in A only, 33 in B only
    GDS: merged library has 221 cells, top cells cabac_enc cabac_enc_compact
    LEF: neither macro names a SITE, no sites compared
    LIBERTY: 8 files, 8 library names, cells cabac_enc in A and cabac_enc_compact in B
    LIBRARY PASS

The three SRAM macros are placed in both blocks and drawn in neither, so the check takes them as external
cells, which the chip takes from its memory library. Release 1.5's comparison by hand counted them among 169
common subcells, so only 166 of those had geometry to compare. ``tests/test_gds_library.py`` builds small GDS,
LEF and Liberty files of its own and holds the check to fail on each bad input, among them a copy with one
standard cell's rectangle moved or put on another layer, and a copy whose top cell has the other block's name.
It runs in CI with ``tests/test_gds_dates.py``.

Top-level trials
----------------

=================================  ==========================  ==========================
figure                             full-size (``cabac_quad``)  compact (``cabac_quad_compact``)
=================================  ==========================  ==========================
die                                402.120 x 356.040 um        391.958 x 305.860 um
instances                          MX, R180, R0, MY            MX, MX, R0, R0
gaps between dies                  48.696, 17.976 um           22.460, 28.010 um
bump centres off the 50 um grid    at most 64 nm               none
slots of 172.000 x 122.000 um      --                          each die in its own
global-route overflow              0                           0
wire, vias                         85,838 um, 4,964            97,507 um, 5,524
router's markers                   0                           0
OpenROAD's markers                 3 (open, listed)            4 (open, listed)
merged GDS                         195 cells                   209 cells
=================================  ==========================  ==========================

Both trials' checks ended ``TOP OPEN``: every pin on one net, no net open, no wire over an obstruction, no
marker of the router, and OpenROAD's markers at exactly the count that ``signoff/pending`` lists. The faults
test failed the check of each trial on each of its eight faulty inputs.

The three markers of the full-size trial, and the four of the compact one, are not in the wires. OpenROAD's
check works in windows of 7 x 7 gcells and loads a shape only if its box reaches into the window. Where a
window's edge runs between a wire's edge and the taller enclosure of the vias at its ends, the window holds the
vias and not the wire, and judges their enclosures as shapes on their own: at the full-size trial's markers, a
VIA34 and a VIA45 44 nm apart, whose merged metal with the wire is one 130 nm rectangle with no line end
between them. The same DEF gives 0 to 7 markers as the grid moves, and the router's check, which takes each net
whole, gives none:

====================================  ===============================  ======================================
                                      before (release 1.5)             after (release 1.6)
====================================  ===============================  ======================================
full-size trial, OpenROAD's check     3 Lef58EolKeepOut on M4, check   the same 3, traced to the check's
                                      fails                            windows, open in ``signoff/pending``
compact trial                         not run                          4 (Min Width and Corner Spacing on
                                                                       M5), the same cause, open
====================================  ===============================  ======================================

Three attempts changed the trial's setup where the diagnosis pointed: routing on M4 to M7 only, a second set
of M3 tracks on M5's, and OpenROAD's own detailed router. None read 0 at every window position, and the router
stalled at 8 to 10 violations, so the released setup stands and the markers are listed with their count. The
run record Top-level routing trials gives the diagnosis, the probe of the windows and the attempts.

Not checked
-----------

- The merged GDS of the top-level trials was not run through the sign-off deck. Sign-off runs it only through
  a block's configuration, and the deck alone cannot tell the kit's cells' own breaks from the top's.
- The third marker attempt, OpenROAD's router, was tried on the full-size trial only.
- The library check compares each common cell's shapes per layer, its instances and its texts, but not GDS
  properties, text sizes or the order of arrays. It reads Liberty names with a pattern match.
- The 1.0 GHz grade has no top-level trial of its own. Its LEF abstract is the 850 MHz grade's file byte for
  byte, so the full-size trial stands for it.
- Release 1.5 stays buildable from ``5bb2cd0``. It was not rebuilt for this release, since no shared script
  that it reads changed its layouts.
