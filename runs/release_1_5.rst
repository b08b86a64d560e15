Release 1.5
===========

Release 1.5 adds ``cabac_enc_compact``, a compact derivative of the 850 MHz block for a second chip whose slots
are 172.000 x 122.000 um. It is built from the same RTL, model, bench and netlist, with the 850 MHz clocks,
port budgets, UPF, scan chains and spare cells, in an outline of 171.990 x 121.770 um (specification, Compact
derivative). Its hand-off views carry its own cell name. Both speed grades are built from the same sources with
the same settings as in release 1.4: their netlists and routed DEFs are byte-identical to release 1.4's and
their GDS files differ only in the dates of the GDS records, so they are release 1.4's layouts and no new
base-layer release.

Release run
-----------

``make signoff`` ran once, as one command, in a clean checkout of commit ``5bb2cd0`` with ``build/`` linked
to an empty folder. It laid out both grades and the derivative one after the other, then ran each one's
sign-off, own checks and hand-off views side by side, and compared the timing models. It ended with exit 0
after 55 minutes::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on each layout (QP latency, the floorplan check on the placed and routed layout, UPF on
the placed and routed layout, unknowns after reset, both power-off simulations, the UPF read, scan shift, power
ratio, clock report, ECO timing view, clock-pin skew, power breakdown, hold buffers by kind, clock trees and
SLVT share), and so did every hand-off read-back (GDS, LEF, netlists, both SPEF files, UPF and the four timing
models of each). The derivative's views carry ``cabac_enc_compact`` in every file and cell name, and each
read-back found them equal to what was written under the database's name apart from that name. The record check
was not applicable because the run recorded its figures (``runs/signoff.csv``, one set of rows for each
configuration).

Both grades' netlists and routed DEFs are byte-identical to release 1.4's clean build, their GDS files equal
it record for record apart from the dates, and their LEF abstracts, netlists and UPF are the same files.
``make handoff-compare`` found the 850 MHz grade's four models equal to release 1.3's, and the same script
found the 1.0 GHz grade's equal to release 1.4's (compared by hand, 0 arcs moved in each).

Measure first and what each change gained
-----------------------------------------

The run record Compact derivative: measure first lays release 1.4's 850 MHz netlist out in the slot with
release 1.4's flow, changing only the outline, the pins, the bump sources and the spare grid. The first layout
had no global-route overflow, met every goal of the derivative and read setup 21 ps better than the full-size
die, because its shorter clock tree clocks the SRAMs closer to their capture registers. Three changes followed,
each on a layout of its own:

==============================================  ====================  ====================  ==================
change (cause)                                  before                after                 commit
==============================================  ====================  ====================  ==================
three bump rows in place of two (two VDD        VDD 1.48%,            VDD 0.90%,            ``2b829de``
bumps for the always-on domain)                 VSS 1.08%             VSS 0.89%
spare pitch 20 um in place of 22 um (40         600 cells, under 1%   720 cells, 1.1%,      ``43455a8``
clusters, under 1% of the cells)                of the routed cells   farthest 21.3 um
routed hold repair to 15 ps in place of 12 ps   hold at FF +9.9 ps    hold at FF +13.5 ps   ``5bb2cd0``
(one extraction read a scan-in path 2 to 3 ps   (func_sw_off)         (every mode)
above sign-off)
==============================================  ====================  ====================  ==================

No change to macros, channels, the region, the straps, placement density or padding was needed, since no zone
of the congestion map overflowed and no path class came within 50 ps of its goal.

Utilization and congestion
--------------------------

==========================  ===========  ===========
figure                      850 MHz      compact
==========================  ===========  ===========
die                         24,336 um2   20,943 um2
starting utilization        52.9%        60.7%
placed                      54.7%        62.7%
routed, without fillers     57.1%        65.2%
global-route usage          18.4%        21.1%
first-route overflow        1,065 on     2,020 on
                            791 edges    1,494 edges
final overflow              0            0
tightest gcell              85%          93%
==========================  ===========  ===========

The congestion map of the release layout (``make layout-congestion-image``, sorted by
``scripts/congestion_spots.py``) has no gcell over 100% outside the SRAMs. The fullest zone is beside the
SRAMs (mean 62.7%, 684 gcells over 80%), as in the first layout. The hottest gcell is 97% at (140.5, 23.7) um
in the switched region, east of engine 2's context SRAM.

Paths by class
--------------

Worst setup slack of each class at SS in func, routed, from ``make path-classes`` (ps). The full-size figures
are release 1.3's layout, which the 850 MHz grade rebuilds:

==============  ==============  ==================  ==================
class           850 MHz         compact, first      compact, release
==============  ==============  ==================  ==================
SRAM read       +54.8 (21)      +76.0 (21)          +70.4 (24)
carry           +58.9 (30)      +82.9 (26)          +80.1 (33)
bit writer      +70.1           +81.3               +76.0
binarizer       +61.2           +84.0               +80.8
rate control    +92.0           +87.8               +92.1
AXI, control    --              +138.4              +117.6
ports           --              +148.1              --
==============  ==============  ==================  ==================

Cells on the path in brackets. A dash means no endpoint of the class was below 150 ps. No class has an
endpoint below 50 ps. The release's worst path runs from engine 2's context SRAM, clocked 56.7 ps after its
capture register (32.2 ps of which the common path gives back), into the coder's range.

Sign-off figures
----------------

======================================  ===============  ===============  =========================
figure                                  850 MHz          compact          compact goal
======================================  ===============  ===============  =========================
die area                                24,336 um2       20,943 um2       at most 20,984 um2
die                                     182.088 x        171.990 x        at most 172.000 x
                                        133.650 um       121.770 um       122.000 um
setup at SS, func and func_sw_off       +54.8 ps         +70.4 ps         at least +40 ps
setup at SS, shift                      +6.35 ns         +6.42 ns         --
hold at FF, every mode                  +12.1 ps         +13.5 ps         at least +10 ps
hold at SS, every mode                  +31.2 ps         +26.7 ps         at least +10 ps
standard-cell power (power less SRAM)   8.74 mW          8.59 mW          at most 9.39 mW
  of it clock tree                      2.95 mW          2.81 mW          --
  of it leakage                         0.088 mW         0.088 mW         --
cell area, spares included              9,342.5 um2      9,281.9 um2      at most 9,600 um2
placed cells                            61,141           60,460           --
wire                                    329,572 um       317,453 um       --
clock skew (sign-off)                   38.8 ps          28.3 ps          --
registers on port paths from the mean   18.9 ps          11.7 ps          at most 50 ps (sign-off)
clock slew at TT                        31.3 ps          32.2 ps          at most 60 ps (sign-off)
SLVT share, routed                      0.9%             1.2%             at most 28%
======================================  ===============  ===============  =========================

The 1.0 GHz grade's figures are release 1.4's. All three layouts pass DRC, LVS and routing with no marker.

Power by unit and class
-----------------------

``make power-ratio`` and ``make power-breakdown`` simulate the bench's workload and idle runs on the routed
netlist at 1,176 ps, at TT (mW):

==========================  ===============  ===============
                            850 MHz          compact
==========================  ===============  ===============
workload                    11.01            10.83
idle                        0.92             0.85
idle-to-full                8.39%            7.82%
engines 0 to 3 (workload)   2.32 to 2.83     2.34 to 2.73
rate controller             0.036            0.039
AXI and control             0.161            0.161
clock buffers               3.17             3.01
clock gates                 0.52             0.53
flops                       5.43             5.43
hold buffers                0.094            0.083
setup and DRV buffers       0.280            0.267
other logic                 1.48             1.48
==========================  ===============  ===============

The derivative saves 0.18 mW under the workload, most of it in the clock buffers (116 fewer) and in the
setup buffers of the shorter wires.

Hold buffers by kind
--------------------

======================  =========  =========
kind                    850 MHz    compact
======================  =========  =========
scan shift              1,514      1,677
flop to flop            845        1,314
into SRAM               1,078      1,020
between clocks          821        1,012
input to register       1,194      464
register to output      2          2
not timed               1          1
total                   5,455      5,490
======================  =========  =========

Of the derivative's buffers, 189 come from the routed repair to 15 ps. The input-to-register buffers fell by
730. An input's zero minimum delay counts from the mean clock arrival, and the derivative's flops spread less
around it (27.9 ps of skew at SS against 39.9 ps), so we take it that fewer input registers are clocked late
enough to need a buffer. This was not traced endpoint by endpoint.

Clock trees
-----------

``make clock-report`` and ``make clock-tree-stats``, functional mode, without derates (ps):

====================================  ===============  ===============
                                      850 MHz          compact
====================================  ===============  ===============
flop skew, SS                         39.9             27.9
flop skew, FF                         20.1             22.0
mean insertion, ``core_clk``, SS      276.4            287.9
``ctl_clk`` against ``core_clk``, SS  13.1 earlier     12.3 earlier
``ctl_clk`` against ``core_clk``, FF  8.3 earlier      4.2 earlier
tree levels, ``core_clk``             5 to 9           4 to 8
gates, buffers below and above them   430, 694, 85     430, 597, 66
gates driving one buffer              295              273
====================================  ===============  ===============

The gated rate-controller clock ``u_rate_ctrl._01790_`` is driven by an inverter at its root and inverters at
its leaves (INVx2 to INVx6 and two CKINVDCx5p33). The 850 MHz grade's trees have no inverter. The clock
report and the tree statistics now follow inverting tree cells, and still fail on an inverted sink.

Drop per rail
-------------

Sign-off's ir check at the workload, fed at each layout's own bump pads, SRAMs at the specification's 15.2 mW:

======  =======  =============================  ================================
rail    850 MHz  compact                        compact, worst point
======  =======  =============================  ================================
VDD     0.72%    0.90% (1.48% with two rows)    engine 0's context SRAM
VDD_SW  0.80%    1.02%                          a ``core_clk`` leaf buffer in the
                                                region, (36.4, 15.4) um
VSS     0.91%    0.89% (1.08% with two rows)    engine 1's syntax-element FIFO
======  =======  =============================  ================================

All stay under half of the specification's 2.4%.

Liberty read-back and clock-pin skew
------------------------------------

==============================================  ===============  ===============
figure                                          850 MHz          compact
==============================================  ===============  ===============
Liberty against flat timing, worst optimistic   0.07 ps          0.14 ps
                                                                 (late, ``qp_data[10]``, SS)
worst pessimistic                               22.4 ps          16.7 ps
                                                                 (hold, ``cx_data[30]``, SS)
``ctl_clk`` pin later than ``core_clk``         74.5 ps          64.2 ps
``ctl_clk`` pin earlier than ``core_clk``       30.6 ps          20.6 ps
==============================================  ===============  ===============

``make clock-pin-skew`` holds both to release 1.1's 37.0 and 17.5 ps. The earlier limit binds on a hold path
from ``u_axi_regs.access_data_q[30]`` to ``u_core_access.table_wdata[62]`` at FF. ``make handoff-compare``
lists the arcs of the derivative's models against the 850 MHz grade's: every arc may move, and no pin is in
one model only.

What was not checked
--------------------

- The drop with the chip's own package and bump resistance, as for the grades. The analysis feeds each bump
  with an ideal supply.
- The top-level routing trial with the derivative's abstract in the second chip's slots.
- That the derivative's GDS can share a chip library with the full-size block's was checked once by hand on
  the release views: their 169 common subcells (standard cells, vias, SRAM outlines) have the same geometry.
- The derivative's layouts before the release ran the function checks, DRC and LVS only on the spare-grid
  layout (commit ``43455a8``).
