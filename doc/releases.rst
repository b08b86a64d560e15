Release notes
=============

``cabac_enc`` is released as a signed-off layout with its hand-off views, and each release is named by the
commit that builds it. We build a release with ``make signoff`` at its commit, in a clean checkout with
``build/`` linked to an empty folder, and every figure of a release comes from that one run. Every release
stays buildable from its own commit in the same way. Where the sign-off command's lock check has moved on
since, the release's section says what to copy into the old checkout.

=======  ===========  ======================================  ========  ===========================================
Release  Commit       Layouts signed off                      Run time  Run record
=======  ===========  ======================================  ========  ===========================================
1.0      ``65d837e``  850 MHz                                 39 min    Release 1.0: exit criteria and hand-off
                                                                        views
1.1      ``60c8f28``  850 MHz                                 35 min    Release 1.1: spare cells, hold margin and
                                                                        hand-off models
1.2      ``c6bc3a2``  release 1.1 and its ECO                 55 min    RC_ROWS clamp for release 1.2
1.3      ``7e8af3b``  850 MHz                                 40 min    Release 1.3: power and area recovery
1.4      ``67409b6``  850 MHz, 1.0 GHz                        47 min    Release 1.4
1.5      ``5bb2cd0``  850 MHz, 1.0 GHz, compact derivative    55 min    Release 1.5
1.6      ``892689c``  850 MHz, 1.0 GHz, compact derivative    73 min    Release 1.6
1.7      ``87d1ca7``  850 MHz, 1.0 GHz, compact derivative,   119 min   Release 1.7: metal revision 1 of the
                      850 MHz revision 1                                850 MHz grade
=======  ===========  ======================================  ========  ===========================================

Every run in the table ended with **SIGNOFF PASS** for each of its configurations in all three modes (func,
func_sw_off, shift), with 28 checks passed, or 29 for the ECO configurations of release 1.2 (``cabac_enc_rc_rows``)
and release 1.7 (``cabac_enc_rev1``).

Release 1.0
-----------

Release 1.0 is the first signed-off layout. The RTL was frozen at commit ``371c9df``, whose netlist at 53%
starting utilization gave the outline, which the locked limits hold as a goal. The floorplan keeps that frozen
outline and takes the pins from ``flow/pins.csv``, whatever the netlist.

At ``65d837e``, ``make signoff`` built the layout and ran the sign-off command with the frozen outline's
die-area goal, the own checks and ``make handoff`` on the same routed database (run record Release 1.0:
exit criteria and hand-off views). Release 1.0 stays buildable from its commit.

Release 1.1
-----------

Release 1.1 keeps the RTL, outline, pins, bumps and limits of release 1.0 and adds:

- spare cells
- hold repaired to +12 ps at FF
- hand-off models that are never optimistic
- limits on the skew between the two clock pins, given to integration

At ``60c8f28``, ``make signoff`` gave **SIGNOFF PASS** with the frozen outline's die-area goal, and every own
check and every hand-off read-back passed on the same layout (run record Release 1.1: spare cells, hold
margin and hand-off models).

The hold slacks that the hold buffers were added for are estimates from placement, corrected endpoint by
endpoint (run record Power, hold buffers and clock trees of release 1.1).

Release 1.2
-----------

Release 1.2 clamps a write to RC_ROWS to 2..34 rows (ERLANGEN-CABAC interface, Row rate control). We made it
as a metal-only ECO on the routed release 1.1 database, on 14 gates of spare cells, and signed it off with a
configuration of its own that held every cell, pin and layer from V6 up (run record RC_ROWS clamp for release
1.2).

At ``c6bc3a2``, ``make signoff`` rebuilt release 1.1 (the same figures), applied the ECO and gave **SIGNOFF
PASS** for both configurations. Every own check on the ECO's database and every hand-off read-back of both
databases passed.

The 1.2 timing models differ from 1.1's as follows:

=========================================  ==========================
Arc                                        Change from release 1.1
=========================================  ==========================
setup of ``ctl_rst_n``                     up to 72 ps at SS
``ctl_clk`` period                         1.5 ps
every other arc                            under 0.5 ps
=========================================  ==========================

The ECO removed the M5 and M6 wires of seven nets that it routed again on M2 to M4, so those two masks
changed by removal in this release.

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 stays buildable from ``c6bc3a2``. The sign-off command's lock check now fails there on the bench
files (``tb/cabac_enc_tb.sv``, ``tests/cases/``), because the locked bench is release 1.2's own bench with its
``rc_rows`` run, which that commit kept as a patch in ``eco/``. Copy the locked bench into that checkout to run
the lock check there.

ECO stages
~~~~~~~~~~

Since release 1.3 the clamp is in ``rtl/axi_regs.sv``, ``model/rate.py`` and the bench. The ECO stages stay as
the tooling for the next metal-only change (``eco.mk``):

- ``make eco-sources`` applies the patches named by ``ECO_PATCHES`` to a copy
- ``make eco-layout`` maps the gate list ``ECO_GATES`` onto spare cells of the routed database in the flow
  variant ``ECO_VARIANT``

Commit ``c6bc3a2`` holds release 1.2's patches, gate list and sign-off configuration as the worked example.

Release 1.3
-----------

Release 1.3 is a new base-layer release, which recovers standard-cell power, area and hold buffers. It changed
the RTL for the first time since the freeze:

- the RC_ROWS clamp of release 1.2
- the isolation of ``se_data`` and ``cx_data`` behind their valid
- a clock gate for the core access's request registers

The RTL, model and bench carry the clamp, so the patches of ``eco/`` are gone from main and ``make signoff``
runs no ECO. At ``7e8af3b``, ``make signoff`` gave **SIGNOFF PASS** with the die-area goal and the two goals of
release 1.3 below. Every own check and every hand-off read-back passed on the same layout, and the timing
models were compared arc by arc with release 1.2's (run record Release 1.3: power and area recovery, which
also gives what each change gained). The measurements that decided the changes are in the run record Power,
hold buffers and clock trees of release 1.1.

==========================  ==================  ==============
Goal of release 1.3         Limit               Release 1.3
==========================  ==================  ==============
standard-cell power         at most 9.39 mW     8.74 mW
cell area                   at most 9,600 um2   9,342.5 um2
==========================  ==================  ==============

Release 1.3 stays buildable from ``7e8af3b``.

Release 1.4
-----------

Release 1.4 adds a 1.0 GHz speed grade in the same footprint, from the same sources. The 850 MHz grade is
release 1.3's layout.

Speed grades
~~~~~~~~~~~~

Both grades are built from the same RTL, model, bench, outline, pins and UPF. Both keep ``ctl_clk`` at half
the ``core_clk`` rate, scan shift at 10 ns and the port budgets of 470, 590 and 1,060 ps. The 850 MHz grade is
the block of releases 1.0 to 1.3 and builds where they did. The 1 GHz grade's flow differs in three settings
(specification, Speed grades):

- ``scan_en``'s setup is left out of the flow's own view
- clock gates take at most 24 registers
- the tree aims at a 55 ps slew

Each grade has its own value of ``GRADE``, design file, sign-off configuration and build folder. The compact
derivative of release 1.5 is built as a third value:

===================  ======================  ==========  ==========  ========================  ===================================  ==================
Grade                ``GRADE``               core_clk    ctl_clk     Design file               Sign-off configuration               Build folder
===================  ======================  ==========  ==========  ========================  ===================================  ==================
850 MHz              ``850mhz`` (default)    1,176 ps    2,352 ps    ``design.json``           ``signoff/cabac_enc.toml``           ``build/``
1 GHz                ``1ghz``                1,000 ps    2,000 ps    ``design_1ghz.json``      ``signoff/cabac_enc_1ghz.toml``      ``build/1ghz/``
compact derivative   ``compact``             1,176 ps    2,352 ps    ``design_compact.json``   ``signoff/cabac_enc_compact.toml``   ``build/compact/``
===================  ======================  ==========  ==========  ========================  ===================================  ==================

``make TARGET GRADE=1ghz`` runs any target for the 1 GHz grade, and a value that is not in the table stops
make. The grade reaches every tool as ``CABAC_GRADE``, and ``constraints/grade.tcl`` sets the clock periods
from it, or from the Tcl variable ``cabac_grade`` where that is set. A session with neither stops there, so
that no grade is taken by default. The scripts that make calls take their build folder, views and design file
from make, and the sign-off configurations pass the grade to each mode. Both configurations include the locked
limits and ``signoff/cabac_enc.common.toml``, and the 1 GHz one has goals of its own.

``design_1ghz.json`` is generated by ``scripts/grade_design.py`` from ``design.json`` and the grade script,
with only the clocks changed. ``make design-json`` writes it, and ``make design-json-check``, which CI runs,
fails where the committed file differs.

Release run
~~~~~~~~~~~

At ``67409b6``, ``make signoff`` laid out both grades and gave **SIGNOFF PASS** for each with every goal met:
the die area for both, release 1.3's two goals for the 850 MHz grade and the 1.0 GHz grade's five. Every own
check and every hand-off read-back passed on each grade's layout, and the timing models were compared arc by
arc (run record Release 1.4). The 850 MHz grade's netlist and routed DEF are byte-identical to release 1.3's
and its models equal release 1.3's, so it is release 1.3's layout.

==========================  ==================  ==============
Goal of the 1.0 GHz grade   Limit               Release 1.4
==========================  ==================  ==============
period of ``core_clk``      at most 1.0 ns      1.000 ns
setup at SS                 at least +25 ps     +54.7 ps
hold at FF                  at least +10 ps     +11.7 ps
standard-cell power         at most 10.8 mW     10.09 mW
cell area                   at most 10,300 um2  9,287.2 um2
==========================  ==================  ==============

The setup paths at 1,000 ps by class, and what each change for the grade gained, are in the run record Setup
paths at 1,000 ps.

Clock trees, drop and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 850 MHz grade's clock skew at SS is 39.9 ps among the flops (1.1: 30.2 ps), and ``ctl_clk`` reaches its
  registers 13.1 ps before ``core_clk`` (1.1: 1.6 ps). Both are inside every check and inside the clock-pin
  skew given to integration. 295 of its 430 clock gates still drive one buffer. The 1.0 GHz grade takes gates
  of at most 24 registers and a 55 ps slew aim (90 of 533 gates drive one buffer), but the 850 MHz grade keeps
  release 1.3's settings so that its layout stays release 1.3's.
- The 1.0 GHz grade's flop skew at SS is 52.7 ps (sign-off 50.6 ps), and on the worst path of six of its eight
  path classes the launch register is clocked 28 to 54 ps after the capture register. A 30 ps skew aim cost
  setup and power and was not taken. Useful skew on the loops was not tried (run record Release 1.4).
- The drop of the 1.0 GHz grade with SRAM power scaled to its clock is a bound (at most 1.11%), not a run,
  because the sign-off command takes SRAM powers only from the locked limits, which give them for 850 MHz.
- The sign-off command's lock check pairs a configuration with the locked limits of its own name, so it did
  not hold ``signoff/cabac_enc_1ghz.toml`` to including ``signoff/cabac_enc.limits.toml``. That file includes
  them, and ``signoff validate`` reads them through it. Release 1.7 closes this: the 1.0 GHz grade has locked
  limits of its own, which its configuration includes.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 stays buildable from ``67409b6``. The lock check of the sign-off command now fails there, because
the project's copy of the locked limits lacks the derivative's ``signoff/cabac_enc_compact.limits.toml``, which
was locked after that commit. Copy that file into the checkout (for example
``git show 2a8f2c5:signoff/cabac_enc_compact.limits.toml > signoff/cabac_enc_compact.limits.toml``) to run the
lock check there.

Release 1.5
-----------

Release 1.5 adds a compact derivative, ``cabac_enc_compact``, in a 172 x 122 um slot, from the same sources.
Both speed grades are release 1.4's layouts.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (``GRADE=compact``) is the 850 MHz grade's netlist, clocks and port budgets in the
outline of a 172.000 x 122.000 um slot: die 171.990 x 121.770 um (specification, Compact derivative). It takes
its own outline and a pin table derived from the frozen one.

- Its flow configuration, ``flow/config_compact.mk``, includes ``flow/config.mk`` and sets only the outline,
  the pin table, the bump rows, the spare pitch and the routed hold margin.
- Its design file, ``design_compact.json``, differs from ``design.json`` only in naming that configuration,
  and is written and checked with the 1 GHz grade's.
- Its pin table, ``flow/pins_compact.csv``, is the full-size table with each edge's pins moved as a group for
  the shorter edges by ``scripts/pin_derive.py`` (``make pins-compact``, checked by ``make pins-compact-check``
  in CI).
- The drop analysis is fed at its own bumps, ``signoff/cabac_enc_compact.bumps.toml``, which ``make
  compact-bumps`` writes from its routed layout. The grades' bumps are in ``signoff/cabac_enc.bumps.toml``.
- Its sign-off configuration includes the locked limits of its own name and carries the goals below.

The routed hold repair aims at 15 ps, where both grades keep 12 ps. The flow's repair on routed wires reads
the fast corner from the one extraction that the clock balance makes, and on the derivative it read a scan-in
port path 2 to 3 ps above sign-off's FF figure (run record Compact derivative: measure first). The grades'
layouts keep 12 ps so that they stay release 1.4's.

Release run
~~~~~~~~~~~

At ``5bb2cd0``, ``make signoff`` laid out both grades and the derivative and gave **SIGNOFF PASS** for each with
every goal met: the die area for both grades and the derivative's own bound, release 1.3's two goals for the
850 MHz grade, the 1.0 GHz grade's five and the derivative's five. Every own check and every hand-off read-back
passed on each layout, and the timing models were compared arc by arc (run record Release 1.5). Both grades'
netlists and routed DEFs are byte-identical to release 1.4's and their models equal release 1.4's arc for arc,
so they are release 1.4's layouts. The measurements that decided the derivative's settings are in the run
record Compact derivative: measure first.

==========================  ==================  ==============
Goal of the derivative      Limit               Release 1.5
==========================  ==================  ==============
die area                    at most 20,984 um2  20,943 um2
setup at SS                 at least +40 ps     +70.4 ps
hold at FF                  at least +10 ps     +13.5 ps
standard-cell power         at most 9.39 mW     8.59 mW
cell area                   at most 9,600 um2   9,281.9 um2
==========================  ==================  ==============

Not checked
~~~~~~~~~~~

- The top-level routing trial was run with the full-size abstract only, not with four instances of the
  compact derivative in the second chip's slots.
- That the two blocks' GDS files can share one library rests on a comparison made once by hand on the release
  1.5 views: the 169 subcells that they have in common (standard cells, vias, SRAM outlines) have the same
  geometry, and only the top cells differ. No committed check repeats it. (Release 1.6's check found that three
  of the 169, the SRAM macros, are drawn in neither file, so 166 were compared.)

Release 1.6
-----------

Release 1.6 is the integration package for both chips, and changes no layout. Its three layouts' netlists and
routed DEFs are byte-identical to release 1.5's, and their timing models equal those of the release that last
changed each layout (850 MHz 1.3, 1.0 GHz 1.4, compact 1.5). It adds:

- a top-level routing trial of the compact derivative, four instances in 172.000 x 122.000 um slots with every
  bump centre on the chip's 50 um grid, beside the full-size trial, both run by ``make top-trial`` and by
  ``make signoff`` on the abstracts that it writes;
- the cause of the full-size trial's three markers: OpenROAD's DRC check works in windows of 7 x 7 gcells and,
  where a window's edge runs between a wire and the taller enclosures of its vias, judges the vias without the
  wire. The same DEF gives 0 to 7 markers as the windows move, and the router's check none. Three attempts in
  the trial's setup did not remove them, so both trials' markers (3 and 4) stand in ``signoff/pending`` with
  their count, and the trials' check passes them as open only at that count;
- ``make gds-library``, which merges the 850 MHz grade's and the derivative's GDS into one library and checks
  the two top cells, every common cell layer by layer, the LEF macros and the Liberty names;
- GDS files written with every date record set to zero. Two builds of ``892689c`` gave byte-identical GDS files,
  and release 1.5's GDS files differ from release 1.6's in those records alone. From this release on, the
  release records compare GDS files by their sha256;
- reference models of release 1.4 (1.0 GHz grade) and release 1.5 (compact derivative) in ``tools/``, beside
  release 1.3's, written by ``make release-models``.

Release run
~~~~~~~~~~~

At ``892689c``, ``make signoff`` gave **SIGNOFF PASS** for both grades and the derivative with every goal met,
every own check and hand-off read-back passing, the three model comparisons with no arc moved, both trials'
checks open only on the listed markers, both faults tests failing on each faulty input, and the library check
passing, with exit 0 after 73 minutes (run record Release 1.6). ``runs/signoff.csv`` came out unchanged, so the
figures of all three layouts are release 1.5's. The diagnosis, the window probe and the three attempts are in the
run record Top-level routing trials.

Not checked
~~~~~~~~~~~

- The merged GDS of the top-level trials was not run through the sign-off deck, which sign-off runs only through
  a block's configuration.
- The library check does not compare GDS properties or text sizes, and reads Liberty names with a pattern
  match.

Release 1.7
-----------

Release 1.7 makes revision 1 of the 850 MHz grade, chip 1's block, as a metal-only ECO on its routed base
database (release 1.3's netlist and DEF). ID bits [7:4] hold the layout's metal revision: 1 on revision 1, where
ID reads 0x4341_0014, and 0 on every base-layer layout (ERLANGEN-CABAC interface, Registers). The base layouts
do not change. It also brings the interface and the model in line with the rate controller's level limit, and
the locked limits of the 1.0 GHz grade and of revision 1.

- The RTL and bench changes are patches in ``eco/`` on a copy, and ``rtl/``, ``model/`` and ``tb/`` stay as they
  are. One spare AO22 of the VDD domain (cluster 46) ANDs the local read data's inverted bit 4 with a net that
  is low on a local read of ID. Four nets change their pins.
- The route keeps the unchanged part of every net that it reconnects. Each net that loses a pin keeps the
  paths that still serve its other pins, each changed net gets its kept wiring back after the incremental
  global route, and the router adds only the new branches, on M2 to M4. The tap points were also chosen so that
  no reconnected net has a wire or via on V4 or above.
- ``signoff/cabac_enc_rev1.toml`` holds ports, pins, pin order, outline, placement, base layers, clock tree and
  every layer from V4 up to the base database, with no cell added, removed, resized or moved and at most four
  nets rerouted.
- ``make mask-changes`` compares the revision's GDS with the base's layer by layer: V1, M2, V2, M3, V3 and M4
  change, by 0.6 um2 in all, and nothing else.
- The LEF abstract and the UPF of revision 1 are the base's, byte for byte. Its timing models move by at most
  0.07 ps on any arc against release 1.6's 850 MHz models.
- The interface's Algorithm and the model now saturate V at 2^26 - 1 as the RTL does, and ``make
  rc-level-unit`` (in CI) drives all four streams to the limit and past it against the model.
- ``signoff/cabac_enc_1ghz.limits.toml`` and ``signoff/cabac_enc_rev1.limits.toml`` are copied from the lock.
  The 1.0 GHz configuration includes its own, so the lock check now holds it to them.

Release run
~~~~~~~~~~~

At ``87d1ca7``, ``make signoff`` gave **SIGNOFF PASS** for both grades, the derivative and revision 1
(``cabac_enc_rev1``, 29 checks with the frozen check) with every goal met, every own check and hand-off read-back
passing on all four layouts, the three base layouts' models with no arc moved, revision 1's within 0.07 ps of
release 1.6's, its LEF abstract byte-identical to the base's, the unpatched bench failing on its netlists at the
ID reads alone, both trials open only on the listed markers, the library check passing, and the base layouts'
netlists, DEFs and GDS equal to release 1.6's by sha256. It ended with exit 0 after 119 minutes (run record
Release 1.7). Revision 1's GDS carried its merge dates in that run, which a later commit sets to zero.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

The lock now holds two more limits files, so the sign-off command's lock check fails at every earlier release's
commit. Copy both into the old checkout (``git show aaf5a5f:signoff/cabac_enc_1ghz.limits.toml >
signoff/cabac_enc_1ghz.limits.toml``, and the same for ``cabac_enc_rev1.limits.toml``). At releases 1.4 to 1.6
the lock check of the 1.0 GHz configuration still fails after that, because it includes the 850 MHz grade's
limits in place of its own; point its include at ``signoff/cabac_enc_1ghz.limits.toml`` as ``aaf5a5f`` does.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into ``build/handoff`` (``build/1ghz/handoff``
for the 1 GHz grade). The timing views carry the grade (``GRADE`` below) in their file names and in the
Liberty library names, and each hand-off SDC states its grade and clock periods in its header, so that a chip
cannot take one grade's timing views for the other's. None of the views is committed. The integration notes
say how to place, power, clock, test and time the block with them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - What it is
     - Read back by
   * - GDS
     - ``cabac_enc.gds``
     - the merged layout that sign-off judged
     - KLayout: top cell and extent against the DEF's die
   * - LEF abstract
     - ``cabac_enc.lef``
     - outline, signal pins as placed, M1 to M9 obstructed, VDD, VDD_SW and VSS on M9 at the bumps
     - OpenROAD, in a top of one instance: pins, sides and layers against the DEF
   * - Netlist
     - ``cabac_enc.v``, ``cabac_enc_supply.v``
     - the routed netlist, and a copy with supply connections for the UPF
     - the simulator, with the cell and SRAM models
   * - SPEF
     - ``cabac_enc_slow.spef``, ``cabac_enc_fast.spef``
     - the extraction at SS and FF, as sign-off extracts
     - OpenSTA, every driver annotated
   * - SDC
     - ``sdc/cabac_enc_GRADE_MODE.sdc`` for func, func_sw_off and shift
     - one per mode, self-contained, port budgets as numbers against the clock ports
     - OpenSTA, no warning
   * - Liberty
     - ``lib/cabac_enc_GRADE_MODE_CORNER.lib``, library ``cabac_enc_GRADE_MODE_CORNER``
     - timing models of func and func_sw_off at SS and FF
     - OpenSTA times each model under the hand-off SDC, against the flat timing port by port
   * - UPF
     - ``cabac_enc.upf``
     - the power intent, supply ports named as the LEF's power pins
     - OpenROAD

``make signoff`` writes the views for the signed-off layout and compares each layout's timing models arc by arc
with those of the release that last changed that layout (``make handoff-compare``), which they must equal:

==========================  ============================  ==============================================
Models of                   Compared with                 Table
==========================  ============================  ==============================================
850 MHz grade               release 1.3's                 ``build/handoff/compare_1_3.txt``
1.0 GHz grade               release 1.4's                 ``build/1ghz/handoff/compare_1_4.txt``
compact derivative          release 1.5's                 ``build/compact/handoff/compare_1_5.txt``
==========================  ============================  ==============================================

The reference models are kept compressed in ``tools/release_1_3``, ``tools/release_1_4`` and
``tools/release_1_5``, and ``make release-models`` writes them from a finished hand-off. Until release 1.5 the
1.0 GHz grade's and the derivative's models were compared with the 850 MHz grade's, where every arc may move,
and the 1.0 GHz grade's were compared with release 1.4's by hand.

The compact derivative hands off its views in ``build/compact/handoff`` under its own name,
``cabac_enc_compact``, in place of ``cabac_enc``. The name is in every file name (``cabac_enc_compact.gds``,
``sdc/cabac_enc_compact_func.sdc``, ``lib/cabac_enc_compact_func_slow.lib`` and so on) and in every cell name
(GDS top cell, LEF macro and its FOREIGN, the module of both netlists, the SPEF design, current_design, the
Liberty cell and library). A chip library that holds both blocks therefore cannot pair one's abstract with the
other's layout. The derivative's database keeps the RTL's name, so each view is first written under cabac_enc
(the GDS and the netlist are the database's own files) and ``scripts/handoff_name.py`` copies it out renamed.
Each read-back then also holds the view to what was written: the GDS record by record and the other views line
by line, where only the records or lines that carry the name may differ, and those must carry the new one.
