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
1.8      ``a4db0ea``  850 MHz, 1.0 GHz, compact derivative,   131 min   Release 1.8: derivative with 128-record
                      128-record derivative, 850 MHz                    SE buffers
                      revision 1
1.9      ``d816439``  850 MHz, 1.0 GHz, compact derivative,   102 min   Release 1.9: three mends at the ports,
                      128-record derivative                             every layout laid out again
=======  ===========  ======================================  ========  ===========================================

Every run in the table ended with **SIGNOFF PASS** for each of its configurations in all three modes (func,
func_sw_off, shift), with 28 checks passed, or 29 for the ECO configurations of release 1.2 (``cabac_enc_rc_rows``)
and releases 1.7 and 1.8 (``cabac_enc_rev1``).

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
derivative of release 1.5 and the 128-record derivative of release 1.8 are built as further values:

===================  ======================  ==========  ==========  ========================  ===================================  ==================
Grade                ``GRADE``               core_clk    ctl_clk     Design file               Sign-off configuration               Build folder
===================  ======================  ==========  ==========  ========================  ===================================  ==================
850 MHz              ``850mhz`` (default)    1,176 ps    2,352 ps    ``design.json``           ``signoff/cabac_enc.toml``           ``build/``
1 GHz                ``1ghz``                1,000 ps    2,000 ps    ``design_1ghz.json``      ``signoff/cabac_enc_1ghz.toml``      ``build/1ghz/``
compact derivative   ``compact``             1,176 ps    2,352 ps    ``design_compact.json``   ``signoff/cabac_enc_compact.toml``   ``build/compact/``
128-record           ``se128``               1,176 ps    2,352 ps    ``design_se128.json``     ``signoff/cabac_enc_se128.toml``     ``build/se128/``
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

Release 1.8
-----------

Release 1.8 adds ``cabac_enc_se128``, the 850 MHz block with a 128-record SE FIFO in each engine on a
``fakeregfile_128x64``, for a chip whose stream packer can hold ``bs_ready`` low for longer than an engine's
buffering covers (specification, 128-record derivative). Ports, function at the ports, clocks, modes, outline,
pins, bumps and timing budgets are the 850 MHz grade's, so chip 1 can take either block in its slots. The other
layouts and revision 1 do not change.

- ``SE_DEPTH`` (64 or 128, from the define ``CABAC_SE_DEPTH``) sets the FIFO's pointer widths, and the wrapper is
  chosen by the design file's list of sources. At the default every netlist is byte-identical to release 1.7's.
  Each wrapper asserts the depth that it was built for, so a simulation that forgets the define fails.
- ``design_se128.json`` is written by ``scripts/grade_design.py`` (``--source``, ``--define``, ``--macros``) and
  checked in CI with the others. The synthesis script and the own RTL simulations read its define.
- The placement script and the floorplan check tell the FIFO and context macros apart by instance path. F0 to F3
  stand 33.6 um high, level with C0 to C3, and the check holds each FIFO level with its engine's context RAM.
- The derivative's flow keeps its input port buffers within 40 um of their pins and repairs routed hold to 15 ps
  (run record 128-record derivative: measure first). Both settings are its own.
- The constraints derate only SRAM masters that the timing has a view of, and the 64x64 model's mutant keep
  entry moved to the configurations that carry the macro.
- ``make se-capacity`` (CI) stalls engine 0 at both depths: the derivative takes exactly 64 records more in
  each of three fills and both streams match the model. ``make se-capacity-seen`` (CI) runs it on a copy whose
  full flag stays at 64 entries, which it must fail on that difference.
- Hand-off: ``make handoff-names`` reads the cell name in every view, ``make handoff-lef-same`` holds the
  derivative's LEF to the 850 MHz grade's (only obstructions may differ), ``make gds-library`` covers the three
  blocks, and the top-level trial runs with the derivative's abstract.
- ``make base-unchanged`` also holds revision 1's routed netlist, DEF and GDS to its build at release 1.7's
  sources with the GDS dates zeroed (``runs/rev1_1_7.sha256``).

Figures of the 128-record derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's figures from the release run, beside the 850 MHz grade's (README, Targets and results, has the
rest). Both keep the 850 MHz grade's goals.

==========================================  ====================  ====================
Figure                                      850 MHz               128-record
==========================================  ====================  ====================
setup at SS: func and func_sw_off, shift    +54.8 ps, +6.35 ns    +57.2 ps, +6.52 ns
hold at FF, at SS (every mode)              +12.1 ps, +31.2 ps    +13.3 ps, +31.5 ps
routed hold repair aim                      12 ps                 15 ps
synthesized cells, placed cells             50,922, 61,141        50,847, 60,618
hold buffers                                5,455                 5,929
cell area (goal at most 9,600 um2)          9,342.5 um2           9,316.8 um2
cell power in sign-off (at most 9.39 mW)    8.74 mW               8.63 mW
SRAM power in sign-off                      15.23 mW              16.83 mW
idle to full load at TT (at most 12%)       8.39%                 8.16%
drop at 1x: VDD, VDD_SW, VSS                0.72, 0.80, 0.91%     0.73, 0.83, 0.93%
flop skew in sign-off                       38.8 ps               42.9 ps
mean clock arrival at SS: core, ctl         276.4, 263.3 ps       277.6, 279.3 ps
clock pins: ``ctl_clk`` later, earlier      74.5, 30.6 ps         61.3, 35.7 ps
models: optimistic, pessimistic             0.07, 22.4 ps         0.41, 17.9 ps
coverage: lines, branches                   98.1, 97.3%           98.1, 97.3%
mutants killed: all, control                29 of 30, 19 of 20    29 of 30, 19 of 20
==========================================  ====================  ====================

The two surviving mutants are those of the 850 MHz grade (``rtl/log2q.sv`` line 15 and ``rtl/ctx_init.sv``
line 195, run record Bench, coverage and mutants). The derivative's ``ctl_clk`` tree arrives 1.7 ps after
``core_clk`` at SS where the 850 MHz grade's arrives 13.1 ps before it, which moves the skew that the paths
between the clocks leave to the chip (integration notes, 128-record derivative).

Release run
~~~~~~~~~~~

At ``a4db0ea``, ``make signoff`` gave **SIGNOFF PASS** for both grades, both derivatives and revision 1 with
every goal met, every own check and hand-off read-back passing on all five layouts, the three base layouts'
models with no arc moved, revision 1's within 0.07 ps of release 1.6's, the three trials open only on the listed
OpenROAD markers with their faults tests passing, every hand-off folder carrying its own cell name, the
derivative's LEF equal to the 850 MHz grade's but for its obstructions, the library check passing on the three
blocks, and the three base layouts and revision 1 equal to their released files by sha256. It ended with exit 0
after 131 minutes (run record Release 1.8).

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

The lock now holds ``signoff/cabac_enc_se128.limits.toml``, so the sign-off command's lock check fails at every
earlier release's commit. Copy it into the old checkout (``git show 6777996:signoff/cabac_enc_se128.limits.toml >
signoff/cabac_enc_se128.limits.toml``) as for release 1.7's files.

Release 1.9
-----------

Release 1.9 mends three defects of the RTL that show at the ports and lays out every layout again: both speed
grades, the compact derivative and the 128-record derivative. Outline, pins, bumps, UPF, limits and timing
budgets do not change, and no register, port or feature is added (integration notes, Changes between releases).

- The rate controller keeps a queue of four complexities for each stream, so that no stream's complexities,
  ``cx_ready`` or QPs wait on another stream's rows. The interface (Row rate control) states the bound of four.
- ``qp_valid`` is masked with the registered core reset, as ``cx_ready`` is, and is low from the first
  ``core_clk`` edge inside ``core_rst_n``.
- A ROW_END before an engine's first SLICE_START since its reset is a record error. The model does the same.
- ``make port-rules`` (CI) runs one port-level testbench three times, one run a defect. All three runs fail on
  the sources before the mends and pass after them.
- The power-off simulation loses the switched state of both instances again when VDD_SW returns, since the
  isolated twin could load known values while off and differ from the block after power-up.
- Every layout keeps its input port buffers within 20 um of their pins, so that no port net makes the hand-off
  models' hold more than 25 ps pessimistic. The 128-record derivative's 40 um of release 1.8 was not enough for
  the new layouts' complexity inputs.
- ``make signoff`` lists each base layout's models against release 1.8's with no bound (``make
  handoff-changes``), and writes the sha256 of every layout's routed netlist, DEF and GDS
  (``runs/release_1_9.sha256``) and every layout's models (``tools/release_1_9``), to which later builds are
  held (``make base-unchanged``, ``make handoff-compare``).
- Revision 1 binds its gates to net names of release 1.8's 850 MHz layout. It is not made on release 1.9, and
  its targets build it at ``a4db0ea`` (Release 1.7). ID reads 0x4341_0004 in every layout of release 1.9.

Figures of release 1.9
~~~~~~~~~~~~~~~~~~~~~~

Each figure comes from the release run at ``d816439``: the sign-off report for setup, hold, area, power, SRAM
power, drop and skew, and the own checks for the rest. The goals are those of release 1.8.

==========================================  ==============  ==============  ==============  ==============
Figure                                      850 MHz         1.0 GHz         compact         128-record
==========================================  ==============  ==============  ==============  ==============
setup at SS: func and func_sw_off           +64.8 ps        +48.8 ps        +64.4 ps        +74.7 ps
setup at SS: shift                          +6.42 ns        +6.53 ns        +6.41 ns        +6.43 ns
hold at FF, at SS (every mode)              +11.8, +28.8    +12.3, +17.7    +13.9, +23.9    +13.6, +29.1
                                            ps              ps              ps              ps
synthesized cells, placed cells             51,676, 61,436  52,528, 62,695  51,676, 62,073  52,006, 61,174
hold buffers                                5,805           5,342           5,871           5,407
cell area                                   9,437.2 um2     9,514.1 um2     9,470.7 um2     9,411.8 um2
cell power in sign-off                      8.67 mW         10.14 mW        8.64 mW         8.56 mW
SRAM power in sign-off                      15.23 mW        15.23 mW        15.23 mW        16.83 mW
idle to full load at TT                     7.81%           8.20%           7.77%           7.75%
drop at 1x: VDD, VDD_SW, VSS (%)            0.72, 0.85,     0.73, 0.82,     0.90, 0.91,     0.73, 0.81,
                                            0.91            0.93            0.89            0.94
utilization: start, placed, routed (%)      53.4, 55.2,     53.9, 55.5,     61.3, 63.4,     54.4, 56.2,
                                            57.5            57.9            66.2            58.3
SLVT routed                                 1.1%            4.0%            1.4%            1.9%
flop skew in sign-off                       37.1 ps         28.5 ps         32.8 ps         44.6 ps
mean clock arrival at SS: core, ctl         280.0, 283.8    262.8, 254.0    266.3, 257.2    294.2, 278.5
                                            ps              ps              ps              ps
clock pins: ``ctl_clk`` later, earlier      62.8, 44.7 ps   60.2, 20.2 ps   64.9, 18.6 ps   66.5, 18.7 ps
models: optimistic, pessimistic             0.00, 21.5 ps   0.05, 20.4 ps   0.03, 20.4 ps   0.43, 21.9 ps
QP latency at the controller                8 cycles        8 cycles        8 cycles        8 cycles
scan chains, flops                          16, 12,419      16, 12,419      16, 12,419      16, 12,427
bins per cycle, coverage lines/branches     1.62, 98.1/     1.62, 98.1/     1.62, 98.1/     1.62, 98.1/
                                            97.3%           97.3%           97.3%           97.3%
mutants killed: all, control                29/30, 19/20    29/30, 19/20    29/30, 19/20    29/30, 19/20
==========================================  ==============  ==============  ==============  ==============

Release run
~~~~~~~~~~~

At ``d816439``, ``make signoff`` gave **SIGNOFF PASS** for both grades and both derivatives with every goal met
and every own check and hand-off read-back passing on all four layouts. It listed the base layouts' models against
release 1.8's, ran the three trials, open only on the listed OpenROAD markers, with their faults tests passing,
found every hand-off folder carrying its own cell name and the derivative's LEF equal to the 850 MHz grade's but
for its obstructions, passed the library check on the three blocks, and wrote ``runs/release_1_9.sha256`` and
``tools/release_1_9``. It ended with exit 0 after 102 minutes (run record Release 1.9). Two earlier runs at
``fcf70cc`` and ``4938707`` were stopped at the faults that the run record gives.

The sign-off command's lock did not change, so earlier releases build as the sections above say. Revision 1
builds at ``a4db0ea`` and no longer at the head.

Figures by layout
-----------------

The table below is release 1.7's, with every figure that the README leaves out: corners and modes, release
1.1's figure where release 1.3 changed it, and revision 1's. Release 1.8's run rebuilt the 850 MHz grade, the
1.0 GHz grade, the compact derivative and revision 1 to the same files, so their figures stand for release 1.8
too, and the 128-record derivative's are in the section Release 1.8. Release 1.9 replaced every layout, and its
figures are in the section Release 1.9 and the README.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 14 14 12

   * - Target
     - Specification
     - 850 MHz
     - 850 MHz rev. 1
     - 1.0 GHz
     - Compact
     - Run
   * - Clock period of ``core_clk``
     - 1176 ps; 1.0 GHz grade 1000 ps; compact 1176 ps
     - 1.176 ns
     - 1.176 ns
     - 1.000 ns
     - 1.176 ns
     - sign-off, sdc and goals
   * - Setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty
     - +40 ps kept at 850 MHz and in the compact derivative, +25 ps at 1.0 GHz, func and func_sw_off
     - +54.8 ps, shift +6.35 ns (1.1: +73.5 ps)
     - +54.8 ps, shift +6.35 ns
     - +54.7 ps, shift +6.49 ns
     - +70.4 ps, shift +6.42 ns
     - sign-off, slack
   * - Hold at SS and FF, 8 ps uncertainty
     - at least +10 ps, for a chip's flat timing
     - +12.1 ps at FF, +31.2 ps at SS, every mode (1.1: +12.2 and +28.6 ps)
     - +12.1 ps at FF, +31.2 ps at SS, every mode
     - +11.7 ps at FF, +29.4 ps at SS, every mode
     - +13.5 ps at FF, +26.7 ps at SS, every mode
     - sign-off, slack
   * - Hold endpoints at FF, func
     - recorded
     - 0 below 10 ps, 718 below 15 ps, 8,829 below 20 ps (1.1: 0, 296, 6,743)
     - 0, 718, 8,829
     - 0, 608, 8,964
     - 0, 565, 8,817
     - ``make layout-eco-timing``
   * - Engine throughput, residual-heavy stream
     - at least 1.5 bins per cycle
     - 1.62 (lowest engine), bypass share 54.9%
     - 1.62 (the patched bench)
     - the same (one RTL)
     - the same (one RTL)
     - sign-off bench, ``test=workload``
   * - Row QP latency, from the bit count at the rate controller
     - at most 12 core cycles
     - 8 cycles (four simultaneous row ends); 19 cycles from ROW_END at the ports, bound 28
     - 8 cycles (the patched copy)
     - 8 cycles
     - 8 cycles
     - ``make qp-latency``, run ``row_ends``
   * - Engine count
     - 3 to 5, nearest 49,000 cells
     - 4
     - 4
     - 4
     - 4
     - run record First synthesis of the full RTL
   * - Cells
     - 49,000 planned, 98,000 limit
     - 50,922 synthesized; 61,141 placed, 720 spare cells among them (1.1: 67,180)
     - 50,909 synthesized from the patched RTL; the base's 61,141 placed cells, 718 of them still spare
     - 51,772 synthesized; 60,560 placed
     - 50,922 synthesized (the 850 MHz netlist); 60,460 placed
     - sign-off, size and placement; ``make layout-check``
   * - Hold buffers
     - release 1.3: no more than release 1.0's 6,421
     - 5,455 (1.1: 12,262), by kind in the run record Release 1.3
     - the base's 5,455
     - 5,001, by kind in the run record Release 1.4
     - 5,490, by kind in the run record Release 1.5
     - ``make hold-kinds``
   * - Spare cells
     - 1 to 2% of the cells, in both domains
     - 48 clusters (16 VDD_SW, 32 VDD) of 15 cells, 720 cells (1.2%), 81 um2 (0.36% of the core); every cell within 22.9 um of a cluster of its domain (limit 24)
     - 2 used (an AO22 and the tie cell of a VDD cluster), 718 left: 478 in VDD, 240 in VDD_SW
     - the same clusters and cells
     - 48 clusters (16 VDD_SW, 32 VDD), 720 cells (1.2%), 81 um2 (0.41% of the core); every cell within 21.3 um of a cluster of its domain
     - ``make layout-check``, ``make upf-layout``
   * - SLVT share
     - at most 28% of cells
     - 0.9% of the routed netlist's cells (1.1: 3.3%), 7.7% at synthesis
     - 0.9% routed
     - 6.3% routed, 10.4% at synthesis
     - 1.2% routed, 7.7% at synthesis
     - ``make slvt-share``, ``make synth``
   * - Cell area
     - release 1.3 and compact: at most 9,600 um2; 1.0 GHz grade: at most 10,300 um2; spares included
     - 9,342.5 um2 (1.1: 10,008 um2)
     - 9,342.5 um2
     - 9,287.2 um2
     - 9,281.9 um2
     - sign-off, goals
   * - Starting utilization
     - 53%; compact about 62%, routed about 66%
     - 52.9% at floorplan with the frozen outline, 54.7% placed, 57.1% routed (1.1: 60.1%)
     - the base's
     - 57% routed
     - 60.7% at floorplan, 62.7% placed, 65.2% routed
     - floorplan log, ``make layout-check``, sign-off placement
   * - Outline and pins (frozen)
     - about 1.4:1, die 24,335 to 24,337 um2; compact: die at most 172.000 x 122.000 um (20,984 um2)
     - core 177.768 x 127.170 um, die 182.088 x 133.650 um (24,336 um2); every signal pin as in releases 1.0 to 1.2
     - the base's, held by sign-off's frozen check
     - the same outline and pins (``flow/pins.csv``)
     - core 167.670 x 117.450 um, die 171.990 x 121.770 um (20,943 um2); every signal pin on its edge in its order (``flow/pins_compact.csv``)
     - sign-off, placement and goals; ``make layout-check``
   * - Static IR drop at 1x (3% at 1.25x), fed at the bump pads
     - at most 2.4% on each rail
     - VDD 0.72%, VDD_SW 0.80%, VSS 0.91%
     - VDD 0.72%, VDD_SW 0.80%, VSS 0.91%
     - VDD 0.88%, VDD_SW 0.82%, VSS 0.95%; with SRAM power scaled to 1.0 GHz at most 1.03, 0.97 and 1.11% (estimate)
     - VDD 0.90%, VDD_SW 1.02%, VSS 0.89%, at its own bumps
     - sign-off, ir; run record Release 1.4
   * - SRAM power in the drop analysis
     - 15.2 mW
     - 15.23 mW
     - 15.23 mW
     - 15.24 mW
     - 15.23 mW
     - sign-off, ``macro_power_mw``
   * - Standard-cell power under the workload
     - release 1.3 and compact: at most 9.39 mW in sign-off, at most 11.64 mW at TT; 1.0 GHz grade: at most 10.8 mW in sign-off
     - 8.74 mW (1.1: 9.88 mW); 11.01 mW at TT (1.1: 12.25 mW)
     - 8.74 mW; 11.01 mW at TT
     - 10.09 mW; 12.71 mW at TT
     - 8.59 mW; 10.83 mW at TT
     - sign-off, goals; ``make power-ratio``
   * - Idle standard-cell power
     - at most 15% of full load; at most 12% in both grades, and release 1.3: at most 1.40 mW
     - 8.39% (0.92 mW idle, 11.01 mW workload; 1.1: 14.53%, 1.78 mW)
     - 8.39%
     - 8.23% (1.05 mW idle, 12.71 mW workload)
     - 7.82% (0.85 mW idle, 10.83 mW workload)
     - ``make power-ratio`` on the routed netlist
   * - Power-off netlist simulation
     - no unknown past the clamps, all engines bit-exact
     - passes on the synthesized and on the routed netlist
     - passes on both
     - passes on both
     - passes on both
     - ``make power-off-sim``, ``make power-off-sim-routed``
   * - Layout held to the UPF
     - every cell in its domain
     - pass, placed and routed, domains read from the layout
     - pass, placed and routed
     - pass, placed and routed
     - pass, placed and routed
     - ``make upf-layout-placed``, ``make upf-layout``
   * - Clock skew, flops
     - bounded
     - 38.8 ps (sign-off; 1.1: 35.0); 39.9 ps slow, 20.1 ps fast
     - 38.8 ps (sign-off); 39.9 ps slow, 20.1 ps fast
     - 50.6 ps (sign-off); 52.7 ps slow, 30.5 ps fast
     - 28.3 ps (sign-off); 27.9 ps slow, 22.0 ps fast
     - sign-off clocks, ``make clock-report``
   * - Clock trees balanced against each other
     - equal arrival
     - ``ctl_clk`` 13.1 ps before ``core_clk`` at SS (mean 263.3 and 276.4 ps), 8.3 ps at FF (1.1: 1.6 and 4.7 ps)
     - ``ctl_clk`` 13.1 ps before ``core_clk`` at SS, 8.3 ps at FF
     - ``ctl_clk`` 1.0 ps before ``core_clk`` at SS (mean 255.4 and 256.4 ps), 6.0 ps at FF
     - ``ctl_clk`` 12.3 ps before ``core_clk`` at SS (mean 275.6 and 287.9 ps), 4.2 ps at FF
     - ``make clock-report``
   * - Skew allowed between the clock pins
     - given to integration, at least release 1.1's 37.0 ps later and 17.5 ps earlier
     - ``ctl_clk`` up to 74.5 ps later or 30.6 ps earlier than ``core_clk``
     - up to 74.5 ps later or 30.6 ps earlier
     - up to 65.3 ps later or 33.1 ps earlier
     - up to 64.2 ps later or 20.6 ps earlier
     - ``make clock-pin-skew``
   * - Liberty models against flat timing
     - at most 0.5 ps optimistic, 25 ps pessimistic
     - 0.07 ps optimistic, 22.4 ps pessimistic (1.1 and 1.2: 0.23 and 16.1 ps)
     - 0.07 ps optimistic, 22.4 ps pessimistic; every arc within 0.07 ps of release 1.6's 850 MHz models
     - 0.01 ps optimistic, 19.5 ps pessimistic
     - 0.14 ps optimistic, 16.7 ps pessimistic
     - ``make handoff``
   * - Scan
     - 16 chains, at most 800 flops, within domains
     - 16 chains, 12,247 flops, all shift correctly
     - 16 chains, 12,247 flops, all shift correctly
     - the same
     - the same
     - ``make scan-shift``
   * - Line and branch coverage
     - at least 90%
     - 98.1% lines, 97.3% branches
     - 98.1% lines, 97.3% branches (the patched copy)
     - the same
     - the same
     - sign-off coverage
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - sign-off mutants, run record Bench, coverage and mutants
   * - DRC, LVS, routing
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
     - sign-off drc, lvs, routing
   * - Top-level routing trial, 2 x 2
     - every pin routed, 0 markers
     - routed, no overflow, router 0 markers; OpenROAD's check 3, open
     - the 850 MHz trial (the same LEF abstract, byte for byte)
     - the 850 MHz trial (the same LEF abstract, byte for byte)
     - routed in 172 x 122 um slots, bumps on the 50 um grid, router 0 markers; OpenROAD's check 4, open
     - ``make top-trial``
   * - GDS
     - byte-identical between two builds, one library for both blocks
     - sha256 equal in two builds
     - the release run's GDS carried its merge dates; with the ECO stage now setting them to zero, a second build equals it with its dates set to zero (run record Release 1.7)
     - sha256 equal in two builds
     - sha256 equal in two builds; shares the library with the 850 MHz grade
     - ``make gds-library``, run record Release 1.6
   * - ID register
     - bits [7:4] hold the layout's metal revision
     - reads 0x4341_0004
     - reads 0x4341_0014; the unpatched bench fails on its netlists at its ID reads alone
     - reads 0x4341_0004
     - reads 0x4341_0004
     - sign-off bench and gatesim, ``make rev1-seen``
   * - Metal-only change
     - no cell added, removed, resized or moved; nothing from V4 up changed; no more nets rerouted than the patch changes (4)
     - --
     - 0 cells added, removed, resized or moved; ports, pins, pin order, outline, placement, base layers, clock tree and V4 to V9 unchanged; 4 nets rerouted, each keeping every path that still serves it
     - --
     - --
     - sign-off frozen and goals, ``make eco-wiring``
   * - Masks that change
     - reported by XOR against the base GDS
     - --
     - V1, M2, V2, M3, V3 and M4, 0.58 um2 added or removed in all; no other layer
     - --
     - --
     - ``make mask-changes``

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
with those of the release that last changed that layout (``make handoff-compare``), which they must equal. Every
layout's is release 1.9's, kept compressed in ``tools/release_1_9``: the table goes to
``build/handoff/compare_1_9.txt`` for the 850 MHz grade and to ``build/GRADE/handoff/compare_1_9.txt`` for the
others. ``make release-models`` writes such references from a finished hand-off. The release 1.9 run, which
changed every layout, listed each base layout's models against release 1.8's instead, every moved arc with no
bound (``make handoff-changes``; run record Release 1.9). Earlier references stay in ``tools/release_1_3``,
``tools/release_1_4`` and ``tools/release_1_5`` for the commits that use them.

The compact derivative hands off its views in ``build/compact/handoff`` under its own name,
``cabac_enc_compact``, in place of ``cabac_enc``, and the 128-record derivative in ``build/se128/handoff`` as
``cabac_enc_se128``. The name is in every file name (``cabac_enc_compact.gds``,
``sdc/cabac_enc_compact_func.sdc``, ``lib/cabac_enc_compact_func_slow.lib`` and so on) and in every cell name
(GDS top cell, LEF macro and its FOREIGN, the module of both netlists, the SPEF design, current_design, the
Liberty cell and library). A chip library that holds both blocks therefore cannot pair one's abstract with the
other's layout. The derivative's database keeps the RTL's name, so each view is first written under cabac_enc
(the GDS and the netlist are the database's own files) and ``scripts/handoff_name.py`` copies it out renamed.
Each read-back then also holds the view to what was written: the GDS record by record and the other views line
by line, where only the records or lines that carry the name may differ, and those must carry the new one.
