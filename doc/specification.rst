ERLANGEN-CABAC specification
============================

ERLANGEN-CABAC (``cabac_enc``) is the entropy-coding block of a cloud-gaming H.264 and
HEVC encoder. The chip carries four of them, one per encode pipeline. Each block holds
``NUM_ENGINES`` slice engines that code low-delay P slices with CABAC, and a row rate
controller that sets the QP of every 64-line row so that each frame fits one frame of
buffer at the channel rate. An intra column sweeps across the picture over successive
frames in place of I-frames, and its CTUs get a QP offset of their own.

The block is flat, in ASAP7, with ``core_clk`` at 850 MHz and ``ctl_clk`` at 425 MHz. A
second speed grade runs the same block at 1.0 GHz and 500 MHz in the same outline.
Engines 2 and up, with their SRAMs, sit on VDD_SW, which the board switches off for
sessions of 1080p and below. What the ports show is specified in the interface
document, and the review of this plan is kept in the design review table.

Data flow
---------

Mode decision sends one 64-bit record stream per engine on the west edge. Each engine
turns its records into bins, codes them and sends emulation-prevented bytes as 32-bit
words on the east edge. Row complexity arrives on ``cx_*`` ahead of each row; at each
row end the engine's bit count goes to the rate controller, whose QP for the next row
leaves on ``qp_*`` within 12 cycles.

.. list-table:: Main units
   :header-rows: 1

   * - Unit
     - Clock
     - Domain
     - Contents
   * - ``slice_engine`` (each)
     - ``core_clk``, root gate
     - VDD (0, 1), VDD_SW (2 and up)
     - skid buffer, SE FIFO (``fakeregfile_64x64``), binarizer, context store
       (``fakeregfile_128x64``), coder, low register, bit writer, byte packer, output
       buffer
   * - ``rate_ctrl``
     - ``core_clk``, root gate
     - VDD
     - complexity queues (four a stream), row statistics (``fakeram_256x64``), QP pipeline,
       virtual buffers
   * - ``init_table``
     - ``core_clk``, root gate
     - VDD
     - context init table (``fakeram_256x64``), circular broadcast
   * - ``axi_regs``
     - ``ctl_clk``
     - VDD
     - AXI4-Lite slave, register file
   * - ``core_access``, ``power_ctrl``
     - ``core_clk``
     - VDD
     - core side of register accesses, switched-domain control
   * - ``iso_clamp`` (engines 2 and up)
     - none
     - VDD
     - AND gates that hold the switched engines' outputs at 0

Slice engine
------------

The engine is a seven-stage pipeline:

#. The FIFO: port register, skid buffer, the SE FIFO (64 records, or 128 in the 128-record
   derivative) and a two-entry prefetch, so one record a cycle leaves it.
#. The binarizer turns a record into bin groups, one a cycle. A group is at most one
   context-coded or terminate bin followed by up to four bypass bins of the same record.
   Bypass bins are packed across the element boundaries inside a record (sign runs, the
   levels of a LEVELS record).
#. Context address: the context position becomes an SRAM word (position / 9) and lane
   (position mod 9), the read is issued, and the word address is compared with the two
   writes in flight.
#. The coder selects the word (SRAM or one of the two in-flight merged words, by the
   registered select), the lane, and updates range and state in one cycle. The updated
   state is written back with a 7-bit mask.
#. The low register takes a registered copy of the coder's decisions one stage later,
   so the carry chain stays out of the range loop.
#. The bit writer resolves carries and outstanding bits. It holds the binarizer through
   a registered accept signal while it drains a long run.
#. The byte packer forms bytes, inserts emulation prevention bytes and packs 32-bit
   words into the output FIFO, which feeds the two-entry output buffer.

Context initialization runs at every slice start from the init table's circular
broadcast: an engine joins at any address, takes 256 consecutive words and computes four
states a cycle. Because four states can straddle two SRAM words (85 of the 256 table
words do), states are collected in a 63-bit word register and each SRAM word is written
once, the joining word in two masked parts.

Clocks
------

``ctl_clk`` is a synchronous divide-by-two of ``core_clk``'s source, so paths between
the two clocks are timed as ordinary synchronous paths of one ``core_clk`` period and no
synchronizer is used. The core side knows the phase from a ``ctl_clk`` toggle flop
sampled in ``core_clk``. The two clock trees are balanced against each other, because
skew between them is real skew on those paths.

``core_clk`` enters on the north edge east of the macros and feeds root clock gates: one per engine
(inside the VDD_SW region for engines 2 and up), one for the rate controller and one for
the init table. Each root gate's enable is ORed with the core reset inside the gate
wrapper, so a synchronous reset is clocked in even when the enable flops start unknown.
A small ungated branch clocks each engine's port register and FIFO write side. Synthesis
adds register-level gates below the roots, ICGx5 cells of 16 to 32 registers each, which
drive their registers without a buffer of their own. The core side's request registers
have a gate of their own, opened only by a new request. Every gate's test enable is
``scan_en``. The root gates carry the idle power target: with no input between frames only
the ungated branches and the control domain toggle. The record and complexity data pins
reach their port registers only with their valid, so data that changes between records
toggles nothing behind the pins' own buffers.

Resets are synchronous and active low, one per clock domain. Their behaviour alone is
given in the interface document. Modes:

============== ================================== =========================================
Mode           Clocks                             Case analysis
============== ================================== =========================================
func           core 1176 ps, ctl 2352 ps          ``scan_en`` = 0, ``test_mode`` = 0
func_sw_off    as func                            as func, clamp enable = 1 at the kept gate
shift          both 10 ns                         ``scan_en`` = 1, ``test_mode`` = 1
============== ================================== =========================================

Floorplan
---------

Data flows west to east through every engine. Record and complexity pins sit on the west edge,
bitstream pins on the east edge, and AXI, clock, reset and test pins on the north edge east of
the macros. Engines 0 and 1 with the shared logic fill the VDD part above the VDD_SW region, which
spans the whole south edge and holds engines 2 and 3. No pin lies on the region's part of the
west and east edges: the switched engines' pins sit just north of the boundary, where their
clamps and port buffers are placed in VDD.

The outline follows from the synthesized netlist, and is frozen with the RTL (commit ``371c9df``).
With every flop counted at its scan twin's area, the cells take 8,517 um2 and the ten macros
3,464 um2. At the starting utilization of 53% the core is 22,607 um2, which at 1.4:1 in whole rows
and sites gives the sizes below. Later netlists keep this outline. Release 1.3's cells take
8,489 um2, for a starting utilization of 52.9%.

=================== ======================== =========================================
Item                Size                     Derivation
=================== ======================== =========================================
core                177.768 x 127.170 um     (cells + macros) / 0.53 at 1.4:1, 471 rows
die                 182.088 x 133.650 um     2.16 um margin, 4.32 um on the north edge
                                             so that three bump rows fit (24,336 um2)
VDD_SW region       177.768 x 48.380 um      38% of the core height, 174 rows plus
                                             0.7 um at each end
bumps               12 at a 50 um pitch      4 VDD, 2 VDD_SW, 6 VSS
=================== ======================== =========================================

Macros stand back to back in pairs flush with the north or south core edge, because rows under
14 um beside a macro get no tap cells. Every macro's pins (all on one edge, on M4) face its own
engine's logic, with a channel of at least 5 um for pin access and hold buffers, and 15 um where
two pin edges face each other. The context store pairs line up in one column with the init table
just east of it, so the init broadcast reaches all four engines within about 40 um and crosses
the domain boundary once. No macro lies within 5 um of the boundary, which is kept for clamps,
the broadcast crossing and the region's grid edge. Macros block M1 to M4 only, so buses cross
them on M5 to M7.

Spare cells
-----------

Late fixes are mostly small: an inverted or gated enable, a missing term in a decode, a mux
select, a compare or parity bit, or one more register stage. The layout keeps clusters of the
gates for these, so that such a change of a few dozen gates can be made in metal alone.
The library has no mux cell, so a two-input mux is an AO22 with a spare inverter on its select.

=========== ===== ======================================================
Cell        Count Use
=========== ===== ======================================================
INVx1       2     inversions, mux select
INVx2       1     a stronger inversion or a small buffer with the above
NAND2x1     2     and terms, decode
NOR2x1      2     or terms, decode
AOI21x1     1     and-or terms
OAI21x1     1     or-and terms
AOI22x1     1     two and terms
AO22x1      1     two-input mux
XOR2x1      1     compare, parity
SDFHx1      1     one more register stage (the design's scan flop)
BUFx4       1     clock buffer for the spare flop (the tree's leaf buffer)
TIELOx1     1     holds every input of the cluster low
=========== ===== ======================================================

A cluster is 15 cells in two adjacent rows, 6.26 um long in all (1.69 um2). Every input is
tied low by the cluster's own tie cell, outputs are left open and each cell is dont_touch. The
flop's clock pin is tied like its data pins, so no clock tree reaches it, and it costs no clock
power. To use it, its clock pin is moved to the spare buffer, whose input joins the nearest leaf
net of the tree. A cluster in the VDD_SW region is switched with engines 2 and 3 and serves
fixes there only.

A patch must be wired on M2 to M4, so a cell should lie within about a typical local net's
length of a cluster of its own domain. The clusters stand on a grid of 22 um in each domain,
which leaves every point of the grid within 22 um (Manhattan) of a cluster centre. A grid point
on a macro moves to the nearest side of its keep-out, which can add a little, so the limit is
24 um from any standard cell to a cluster of its domain. The 177.8 um wide core takes 8 columns,
the VDD_SW band (48.4 um) 2 lines and the VDD band 4, which gives 16 and 32 clusters. The 48
clusters hold 720 cells, about 1.2% of the block's cells, and take 81 um2, 0.36% of the core,
which adds that much to the utilization. The floorplan check holds every placed layout to these
counts, the cluster contents and the 24 um reach.

Bits [7:4] of the ID register hold the layout's metal revision, which is 0 in every base-layer
layout (both speed grades and both derivatives) and 1 in revision 1, a metal-only change of the
850 MHz layout of releases 1.3 to 1.8 (ERLANGEN-CABAC interface, Registers).

Power domains
-------------

VDD_SW holds engines 2 and up, their four SRAMs and their root gates. Everything else is
on VDD, and VSS is shared. Every signal from VDD_SW into VDD logic or a port passes an
AND gate in VDD (``iso_clamp``) that holds it at 0 while isolated. The clamp enable is
the isolation bit gated by ``test_mode`` low, because the isolation flop is itself on a
scan chain. Signals from VDD into VDD_SW need no clamp. Power control holds the domain
in reset whenever isolation is on, so an engine never takes a record that its clamped
ready hides. Scan chains are formed separately for VDD ``core_clk``, VDD ``ctl_clk`` and
VDD_SW ``core_clk`` flops.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) the 1176 ps period less 35 ps of setup
uncertainty leaves 1141 ps. With a 5% late derate on cells and nets, a flop's
clock-to-output and setup of about 70 ps together, about 1,020 ps of logic remain per
stage.

=========================== ============== ================================================
Path                        Outside        Inside the block
=========================== ============== ================================================
``se_*``, ``cx_*`` in       470 ps         671 ps to the first flop, which is at the pin
``se_ready``, ``qp_*`` out  470 ps         671 ps from the last flop
``bs_*`` out                590 ps         551 ps from the last flop
``bs_ready`` in             590 ps         551 ps to the output buffer's load enable
AXI4-Lite                   1060 ps        1,292 ps of the 2352 ps period
SRAM read data              --             218 ps clock-to-output plus 10% (typical-only
                                           view) is 240 ps, leaving about 780 ps for the
                                           coder's word select, lane select and range
                                           update
=========================== ============== ================================================

Hold is repaired to at least +10 ps at FF and SS in every mode, on top of the 8 ps hold
uncertainty. A chip's flat timing reads hold inside a block 4 to 6 ps worse than the block timed
alone, and the repair estimates wires on the global routes, which read hold up to 3 ps better than
the routed extraction. The flow therefore repairs with a 15 ps margin after the tree and after
global routing, and with 12 ps on the routed and extracted wires, for the endpoints that the
estimate missed. Hold repair uses the kit's delay cells (HB1xp67 to HB4xp67). Scan chains are
reordered after the tree so that most links join registers of one leaf. Setup is repaired with
30 ps on the estimates, which the routed layout reads 6 to 14 ps better, so that it keeps at
least +40 ps at SS in the functional modes.

Speed grades
------------

Both grades are built from one RTL, one model and one bench. The grade is a single setting of
the constraints and the flow (``850mhz`` or ``1ghz``), from which the periods follow, and each
grade has its own layout, sign-off and hand-off views. Outline, pins, bumps, UPF, scan ports and
spare cells are the same in both.

=============================== ================ ================
Item                            850 MHz          1.0 GHz
=============================== ================ ================
``core_clk`` period             1176 ps          1000 ps
``ctl_clk`` period              2352 ps          2000 ps
scan shift period               10 ns            10 ns
setup at SS, after 35 ps        1141 ps          965 ps
logic per stage (see above)     about 1,020 ps   about 850 ps
``se_*``, ``cx_*`` in           671 ps inside    495 ps inside
``se_ready``, ``qp_*`` out      671 ps inside    495 ps inside
``bs_*`` out, ``bs_ready`` in   551 ps inside    375 ps inside
AXI4-Lite                       1,292 ps inside  940 ps inside
coder after the SRAM read       about 780 ps     about 620 ps
setup kept at SS                +40 ps           +25 ps
hold kept at FF and SS          +10 ps           +10 ps
=============================== ================ ================

The port budgets outside the block stay in picoseconds in both grades, because the neighbours'
wires and output paths do not get shorter with the clock. Every path inside therefore loses the
full 176 ps. The coder's figure is the period less the uncertainty, the SRAM's 240 ps and about
100 ps for setup, derate and skew. SLVT may take up to 28% of the cells in either grade.

The 1.0 GHz grade needs no change to the pipeline. Its flow differs from the 850 MHz grade's in
three settings, each derived in the run record Setup paths at 1,000 ps:

- ``scan_en``'s setup is left out of the flow's own view, which times the functional clocks with
  ``scan_en`` free. Sign-off times it in shift.
- Synthesis gives each clock gate at most 24 registers (32 at 850 MHz).
- The tree aims at a 55 ps slew at the registers (45 ps at 850 MHz).

Compact derivative
------------------

A second chip carries four blocks in slots of 172.000 x 122.000 um, where the full-size die
(182.088 x 133.650 um) does not fit. The compact derivative, ``cabac_enc_compact``, is the 850 MHz
grade's netlist, clocks, port budgets, UPF, scan chains and spare cells in a smaller outline. Its
views carry its own cell name, so that a chip library can hold both blocks.

The outline keeps the full-size die margins of 2.16 um (eight rows, 40 sites) on every side. The core
may then be 167.68 x 117.68 um at most, which on whole sites and rows is 3,105 sites (167.670 um)
by 435 rows (117.450 um). The die is 171.990 x 121.770 um, 20,943 um2, or 86.1% of the full-size
die.

================================ ================ ================
Item                             full-size        compact
================================ ================ ================
core                             177.768 x        167.670 x
                                 127.170 um       117.450 um
die                              182.088 x        171.990 x
                                 133.650 um       121.770 um
starting utilization             52.9%            60.7%
placed utilization               54.7%            62.7%
routed utilization               57.1%            65.2%
VDD_SW region                    174 rows,        160 rows,
                                 y 1.46-49.84 um  y 1.46-46.06 um
bump rows                        3                3
spare cluster pitch              22 um            20 um
================================ ================ ================

The starting utilization is the netlist's 8,489 um2 of cells (flops counted as their scan twins)
and 3,464 um2 of SRAM over the core. Placed and routed, it counts every cell but the fillers and
decaps (release 1.5's layouts). The region takes the same 0.38 of the core height as on the
full-size die, in whole rows plus 0.7 um at each end. The macro plan is the full-size one, scaled
with the core width (by 1.041 in place of 1.104), with the same channels and keep-outs. The pins
keep their edges, layers, order and spacing, each edge moved as a group to the low end of its window
on the shorter edges; the derivative's pin table lists them.

The power grid is the full-size one: M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 every
10.8 um, and the M8 and M9 mesh every 8 um. Phased through the region's middle, the 50 um bump
array would have only two rows on the shorter die, with two VDD bumps for the whole always-on
domain. The rows are therefore phased so that the most rows fit the die while one lies over the
region. That gives the full-size map again:

======== ======== ======== ======== ========
y (um)   x 11.0   x 61.0   x 111.0  x 161.0
======== ======== ======== ======== ========
113.77   VDD      VSS      VDD      VSS
63.77    VSS      VDD      VSS      VDD
13.77    VDD_SW   VSS      VDD_SW   VSS
======== ======== ======== ======== ========

The spare grid is 20 um, so that the always-on band keeps four rows of clusters and the block 48
clusters, as on the full-size die. The routed hold repair aims at 15 ps in place of 12 ps, because
its reading of one scan-in port path came out 2 to 3 ps above sign-off's at FF.

128-record derivative
---------------------

Where the stream packer is shared between pipelines, ``bs_ready`` can stay low for longer than an
engine's buffering covers, and mode decision must keep running for 64 more records per engine. The
derivative ``cabac_enc_se128`` is the 850 MHz grade with one change: each engine's SE FIFO holds 128
records on a ``fakeregfile_128x64``, the context store's macro, in place of 64 records on a
``fakeregfile_64x64``. Ports, function at the ports, clocks, modes, resets, power domains, outline,
pins, bumps and every timing budget are the 850 MHz grade's, so a chip can take either block in the
same slot. Its views carry the cell name ``cabac_enc_se128``.

One RTL serves every layout. ``cabac_enc`` has a parameter ``SE_DEPTH`` (64 or 128), which takes its
default from the define ``CABAC_SE_DEPTH`` (64 where it is not defined) and sets only the FIFO's pointer
widths. The FIFO's register file sits in a wrapper module, ``sram_64x64``, of which there are two files
with the same module, instance and port names: one on the 64x64 macro and one (``rtl/se128/``) on the
128x64 macro. The derivative's design file lists the second, defines ``CABAC_SE_DEPTH`` as 128 and names
its two SRAM masters. A generate block choosing the wrapper would add a level to every name below it
even at 64, so the base layouts would no longer rebuild to their released files. No register reports
the depth, and ``ID`` stays 0x4341_0004.

================================ ================ ================
Item                             850 MHz          128-record
================================ ================ ================
records per SE FIFO              64               128
FIFO pointers (address + wrap)   6 + 1 bits       7 + 1 bits
FIFO macro                       64x64,           128x64,
                                 8.36 x 28.0 um   8.36 x 33.6 um
macro area                       3,464 um2        3,652 um2
starting utilization             52.9%            53.7%
SRAM power at 1x                 15.2 mW          16.8 mW
on VDD / on VDD_SW               9.6 / 5.6 mW     10.4 / 6.4 mW
================================ ================ ================

The macro area grows by 4 x 8.36 x 5.6 = 187 um2, and over the frozen core of 177.768 x 127.170 um
(22,607 um2) the starting utilization rises from 52.9% to 53.7%. The SRAM power is 8 x 1.6 + 2 x 2.0
mW: the FIFOs of engines 0 and 1 add 0.8 mW to VDD and those of engines 2 and 3 add 0.8 mW to VDD_SW.
The two macros' timing views differ only in address width and area, and the read data still enters the
prefetch registers, so the FIFO's paths keep their structure.

The floorplan is the full-size one. F0 to F3 grow from 28.0 to 33.6 um, the height of C0 to C3, and
stay flush with their core edge. In the core (y from its south edge), F0 and F1 span y = 93.57 to
127.17 um, level with C0 and C1, and F3 and F2 span y = 0 to 33.6 um, level with C3 and C2. The VDD_SW
region need not grow, because its tallest macro plus the 5 um keep-out is 38.6 um, below its 48.38 um.
The placement script and the floorplan check tell the FIFO and context macros apart by instance path,
since they now share a master. The derivative keeps the 850 MHz grade's own goals: setup at least
+40 ps and hold at least +10 ps in every mode, standard-cell power at most 9.39 mW, cell area at most
9,600 um2 with the spare cells, and idle power at most 12% of full load.

IR drop budget
--------------

The limit is 3% at 1.25 times the peak workload, with SRAM power of 2.0, 1.5 and
2.5 mW per 128x64, 64x64 and 256x64. Drop is linear in current, so sign-off holds the
1x workload to 2.4%, with 1.6, 1.2 and 2.0 mW per macro: 6.4 + 4.8 + 4.0 = 15.2 mW of
SRAM, of which 5.6 mW is on VDD_SW. The kit's SRAM views charge placeholder power of
their own, so a flow script writes run-time copies without power groups for the drop
analysis.

The power grid has M1 and M2 rails, straps on M5 and M6 and a mesh on M8 and M9 fed from
a 50 um bump array. The array's phase puts one bump row through the middle of the
VDD_SW region, whose bumps carry VDD_SW and VSS; the rows above carry VDD and VSS in a
checkerboard, and VSS gets half of all bumps. The region has its own grid on every
layer, joined to the shared VSS in metal.

Throughput
----------

An engine codes at most one context-coded or terminate bin per cycle, because the range
and state updates form a one-cycle loop, plus up to four bypass bins. A stream's rate is
therefore bounded by its share of bypass bins: the architecture reaches 1.5 bins per
cycle only where bypass bins are at least about 44% of the stream.

The throughput target refers to the residual-heavy stream of the ``workload`` case,
generated by the case generator in the test cases folder:

- HEVC low-delay P slices at SliceQP 12, 64x64 CTUs split mostly to 32x32 and 16x16,
  5% skipped CUs, two reference frames;
- a synthetic prediction residual of standard deviation 10 (luma) and 4 (chroma)
  through the HEVC transform and a dead-zone quantizer with sign hiding;
- bin mix: remaining absolute levels 36.9% and signs 16.3% (bypass), significance flags
  24.4%, greater-than-one flags 12.3%, last position prefixes 3.6%, every other element
  below 2%;
- bypass share 54.7% to 55.2% over the four engines, about 34,000 to 41,000 bins per
  engine.

The cycle model (one group per cycle under the binarizer's packing rules, 260 cycles
for a slice start) predicts 1.60 to 1.61 bins per cycle on this stream. A typical
low-delay P stream of the same generator at QP 22 (residual deviation 6) has 23% bypass
bins and codes at about 1.13 bins per cycle, below the target, since 77% of its bins
are context coded. Such streams are not covered by the target.
