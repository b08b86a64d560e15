Release 1.4
===========

Release 1.4 adds a 1.0 GHz speed grade of ``cabac_enc`` in the slot of the 850 MHz block: the same outline,
signal pins, bumps, UPF, scan ports and spare cells, built from the same RTL, model and bench. The grade is
one setting of the constraints and the flow (``GRADE``, ``850mhz`` or ``1ghz``), from which both clock
periods follow, and each grade has its own build folder, sign-off configuration and hand-off views.

The 850 MHz grade builds from the same sources as release 1.3 with the same settings. Its netlist and routed
DEF are byte-identical to release 1.3's, and its four timing models equal release 1.3's arc for arc. It is
therefore release 1.3's layout, and no new base-layer release.

Release run
-----------

``make signoff`` ran once, as one command, in a clean checkout of commit ``67409b6`` with ``build/`` linked
to an empty folder. It laid out both grades one after the other, then ran each grade's sign-off, own checks
and hand-off views side by side, and compared the timing models. It ended with exit 0 after 47 minutes::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on each grade's layout (QP latency, floorplan, UPF on the placed and routed layout,
unknowns after reset, both power-off simulations, the UPF read, scan shift, power ratio, clock report, ECO
timing view, clock-pin skew, power breakdown, hold buffers by kind, clock trees and SLVT share), and so did
every hand-off read-back (GDS, LEF, netlists, both SPEF files, UPF and the four timing models of each grade).
The record check was not applicable because the run recorded its figures (``runs/signoff.csv``, one set of
rows for each configuration).

Paths by class
--------------

The run record Setup paths at 1,000 ps gives the setup paths of release 1.3's flow at 1,000 ps by class,
and judges each change on a layout of its own. Worst setup slack of each class at SS in func, routed, from
``make path-classes``:

==============  =====================  ==================
class           release 1.3's flow     release 1.4 1 GHz
==============  =====================  ==================
SRAM read       -14.9 ps (24 cells)    +57.9 ps (21 cells)
carry           -22.5 ps (29 cells)    +54.7 ps (26 cells)
bit writer      +65.7 ps               +57.6 ps
binarizer       -26.7 ps (29 cells)    +59.5 ps (22 cells)
rate control    -18.1 ps (30 cells)    +63.1 ps (22 cells)
AXI, control    +60.2 ps               +76.6 ps
clocks          +69.3 ps               +82.5 ps
ports           +62.1 ps               +58.3 ps
==============  =====================  ==================

The changes and what each gained, each on a layout of its own:

==========================================  =============  ==========  ============================
change (class)                              setup at SS    hold at FF  power, area
==========================================  =============  ==========  ============================
none, release 1.3's flow at 1,000 ps        -26.7 ps       +12.5 ps    --
``scan_en`` setup out of the flow's view    +45.5 ps       +11.8 ps    area 9,769 to 9,519 um2
(every logic class; ports)
clock gates of up to 24 registers and a     +54.8 ps       +11.7 ps    -0.21 mW at TT, -127 um2
55 ps slew aim (clock arrival)
SRAM clock pins a level higher, not taken   +49.3 ps       +11.4 ps    --
(SRAM read)
a 30 ps skew aim, not taken (clock          +38.9 ps       +12.4 ps    +0.75 mW at TT
arrival)
==========================================  =============  ==========  ============================

The first change did the most. The flow times the functional clocks with ``scan_en`` free, so that shift
paths get hold repair, and so held ``scan_en``'s setup into the clock gates' test enables against the 590 ps
budget and the 1,000 ps period. That path missed by 40 ps, repair saw a miss of more than 4% of the period and
stopped spending on the rest, and the logic classes were left 15 to 27 ps short. Sign-off holds ``scan_en``
at 0 in the functional modes and times its setup in shift at 10 ns, where it has 6.5 ns to spare. No RTL
change was needed, and the architecture is unchanged: the range update stays a one-cycle loop, and the
bench's engines code 1.62 bins per cycle.

The ``se_valid`` inputs, whose setup arc grew by up to 248 ps in release 1.3 when each began to gate its
64 data bits, have at least 127 ps in hand at 1.0 GHz in release 1.3's flow and over 150 ps in release 1.4.

SLVT share
----------

==================  =================  =================
                    850 MHz            1.0 GHz
==================  =================  =================
synthesized         7.7% of 50,922     10.4% of 51,772
routed              0.9% of 61,141     6.3% of 60,560
==================  =================  =================

Repair swaps cells to SLVT only where a path needs it, and most of synthesis's SLVT cells go back to LVT
after the tree. ``make slvt-share`` holds the routed netlist to 28%.

Sign-off figures
----------------

======================================  ===============  ===============  =========================
figure                                  850 MHz          1.0 GHz          1.0 GHz goal
======================================  ===============  ===============  =========================
period of ``core_clk``                  1.176 ns         1.000 ns         at most 1.0 ns
setup at SS, func and func_sw_off       +54.8 ps         +54.7 ps         at least +25 ps
setup at SS, shift                      +6.35 ns         +6.49 ns         --
hold at FF, every mode                  +12.1 ps         +11.7 ps         at least +10 ps
hold at SS, every mode                  +31.2 ps         +29.4 ps         at least +10 ps
standard-cell power (power less SRAM)   8.74 mW          10.09 mW         at most 10.8 mW
  of it clock tree                      2.95 mW          3.17 mW          --
  of it leakage                         0.088 mW         0.120 mW         --
cell area, spares included              9,342.5 um2      9,287.2 um2      at most 10,300 um2
synthesized cells                       50,922           51,772           --
placed cells                            61,141           60,560           --
clock skew (sign-off)                   38.8 ps          50.6 ps          --
registers on port paths from the mean   18.9 ps          30.2 ps          at most 50 ps (sign-off)
clock slew at TT                        31.3 ps          37.7 ps          at most 60 ps (sign-off)
coverage, lines and branches            98.1%, 97.3%     98.1%, 97.3%     --
mutants, all and control                29/30, 19/20     29/30, 19/20     --
======================================  ===============  ===============  =========================

Both grades pass DRC, LVS and routing with no marker.

Power by unit and class
-----------------------

``make power-ratio`` and ``make power-breakdown`` simulate the bench's workload and idle runs on the routed
netlist at the grade's own clock, at TT (mW):

==========================  ===============  ===============
                            850 MHz          1.0 GHz
==========================  ===============  ===============
workload                    11.01            12.71
idle                        0.92             1.05
idle-to-full                8.39%            8.23%
engines 0 to 3 (workload)   2.32 to 2.83     2.76 to 3.27
rate controller             0.036            0.042
AXI and control             0.161            0.190
clock buffers               3.17             2.53
clock gates                 0.52             1.45
flops                       5.43             6.42
hold buffers                0.094            0.101
setup and DRV buffers       0.280            0.311
other logic                 1.48             1.87
==========================  ===============  ===============

The idle-to-full target of 12% holds in both grades. At 1.0 GHz the clock gates take the load that the
buffers below them took at 850 MHz: the gates hold at most 24 registers, and 90 of 533 gates drive a single
buffer (850 MHz: 295 of 430).

Hold buffers by kind
--------------------

======================  =========  =========
kind                    850 MHz    1.0 GHz
======================  =========  =========
scan shift              1,514      1,343
flop to flop            845        1,085
into SRAM               1,078      1,034
between clocks          821        973
input to register       1,194      563
register to output      2          2
not timed               1          1
total                   5,455      5,001
======================  =========  =========

Clock trees
-----------

``make clock-report``, functional mode, without derates (ps):

==================================  ===============  ===============
                                    850 MHz          1.0 GHz
==================================  ===============  ===============
flop skew, SS                       39.9             52.7
flop skew, FF                       20.1             30.5
mean insertion, ``core_clk``, SS    276.4            256.4
``ctl_clk`` against ``core_clk``, SS  13.1 earlier     1.0 earlier
tree levels, ``core_clk``           5 to 9           4 to 6
gates, buffers below gates          430, 694         533, 394
==================================  ===============  ===============

The 1.0 GHz tree is shallower and earlier, but its flops spread wider. On the worst path of six of the
eight classes the launch register is clocked 28 to 54 ps after the capture register, of which the common
path gives back 23 to 35 ps inside the block and nothing on the port path (the SRAM read path: 13.7 ps
later). A 30 ps skew aim brought the flop skew to 34.0 ps
but cost 14 ps of setup and 0.75 mW, and was not taken. Useful skew on the loops was not tried, because the
grade met its targets without it.

Drop per rail
-------------

Sign-off's ir check, fed at the bump pads with the workload at the grade's clock and the specification's
SRAM powers (15.2 mW):

======  =======  =======  =====================================
rail    850 MHz  1.0 GHz  1.0 GHz, SRAMs at 1.176 times, bound
======  =======  =======  =====================================
VDD     0.72%    0.88%    at most 1.03%
VDD_SW  0.80%    0.82%    at most 0.97%
VSS     0.91%    0.95%    at most 1.11%
======  =======  =======  =====================================

The specification gives the SRAM powers for 850 MHz. The sign-off command cannot take other SRAM powers
without a change to the locked limits: a configuration that includes them and sets another macro power is
refused ("is already set, to another value, by an included file"). The last column is therefore an estimate,
not a second run. Drop is linear in the currents drawn, and every current is at most 1.176 times its value in
the run, so no node drops by more than 1.176 times what the run gives. The bound stays under half of the
2.4% limit.

The flow's final report used to run its own drop analysis, which printed 1.89% on VDD and 2.37% on VSS at
the slow corner for release 1.3. That analysis feeds each net over all its top straps, takes its own default
activity and leaves VDD_SW out, where sign-off's feeds at the bump pads with the workload and covers all
three nets. It is now turned off, so the only drop figure in the logs is sign-off's.

Timing models and clock pins
----------------------------

================================================  ===============  ===============
                                                  850 MHz          1.0 GHz
================================================  ===============  ===============
Liberty against flat timing, most optimistic      0.07 ps          0.01 ps
Liberty against flat timing, most pessimistic     22.4 ps          19.5 ps
``ctl_clk`` pin later than ``core_clk``, at most  74.5 ps          65.3 ps
``ctl_clk`` pin earlier, at most                  30.6 ps          33.1 ps
================================================  ===============  ===============

Both grades stay within the 0.5 ps and 25 ps bounds and above release 1.1's 37.0 and 17.5 ps.
``make handoff-compare`` found no arc that moved between the 850 MHz grade's models and release 1.3's. The
1.0 GHz models differ from the 850 MHz grade's on most arcs, as a new layout at another clock must: the
minimum period of ``core_clk`` by 175.6 ps at SS, the clock-to-output of ``bs_data`` by up to 208 ps at SS,
the setup of ``ctl_rst_n`` by up to 135 ps and of ``se_valid`` by up to 135 ps, and the hold of ``bs_ready``
by up to 67 ps. The table is ``compare_850mhz.txt`` in the 1.0 GHz grade's hand-off folder.

Not checked
-----------

- The drop with SRAM powers scaled to 1.0 GHz, which is bounded above and was not run.
- SRAM timing and power at 1.0 GHz beyond the kit's typical-only views, with twice the cells' derate.
- Glitch power, because the activity comes from a simulation without cell delays.
- A capture or at-speed test mode at 1.0 GHz. Scan shift stays at 10 ns in both grades.
- The top-level routing trial was not run again for the 1.0 GHz abstract, whose outline, pins and
  obstructions are those of the 850 MHz grade.
