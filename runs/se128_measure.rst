128-record derivative: measure first
====================================

The derivative ``cabac_enc_se128`` is the 850 MHz grade with a ``fakeregfile_128x64`` under each engine's
record FIFO. We synthesized it from its design file and took it with the 850 MHz flow, unchanged but for the
macro roles, through placement and global routing, judged it there, and then routed and signed it off. The
sources were those of commit ``e5792df`` (flow and make for ``GRADE=se128``), and the sign-off run below used
the layout built from them. Full-size figures come from the 850 MHz grade's layout, which every release since 1.3
rebuilds byte for byte.

Netlist
-------

At ``SE_DEPTH`` = 64 the synthesized netlist is byte-identical to release 1.7's (sha256 ``fc40a566...``), so the
parameter and the wrapper chosen by the list of sources rename nothing. The derivative's netlist has 50,847
cells, 75 fewer than the base's 50,922, with 12,255 registers. The FIFO's pointers gain a bit each, and the
binarizer and back end are the same logic. SLVT takes 7.9% of the cells at synthesis.

Floorplan and placement
-----------------------

=============================  ====================  ====================
Figure                         850 MHz               128-record
=============================  ====================  ====================
macro area                     3,464.4 um2           3,651.6 um2
starting utilization           52.9%                 53.7%
placed utilization             54.7%                 55.4%
routed (without fillers)       57.1%                 57.6%
F0, F1 in the core (y)         99.17 to 127.17 um    93.55 to 127.15 um
C0, C1 in the core (y)         93.55 to 127.15 um    93.55 to 127.15 um
F3, F2 and C3, C2 (y)          0 to 28.0, 0 to 33.6  0 to 33.6 um
spare cells                    720 in 48 clusters    720 in 48 clusters
=============================  ====================  ====================

The placement script put every macro flush with its core edge from its own height, so the taller FIFOs stand
level with the context RAMs without a figure of their own. The north macros sit 16 nm below the core's edge,
where their M4 pins meet the track grid, as C0 and C1 always did. ``make GRADE=se128 layout-check`` passed 153
items, among them each FIFO level with its engine's context RAM, the 5 um and 15 um channels and the 5 um
keep-out at the boundary. The VDD_SW region keeps its 48.38 um. The tallest switched macro with its keep-out
reaches 38.6 um.

Drop estimate
-------------

``make GRADE=se128 layout-ir`` on the placed database, with cells at an activity of 0.2 and the SRAMs at the
specification's power:

======  =====  ========  =========  ========
Net     Bumps  Power     Worst      Drop
======  =====  ========  =========  ========
VDD     4      26.80 mW  6.47 mV    0.92%
VDD_SW  2      17.30 mW  8.52 mV    1.22%
VSS     6      44.10 mW  7.89 mV    1.13%
======  =====  ========  =========  ========

The SRAMs draw 16.80 mW, 10.40 mW of it on VDD and 6.40 mW on VDD_SW, as the specification derives. Every rail
stays well inside the 2.4% limit, so the grid and bumps stay.

Global route
------------

The router's global route had overflow in its first routes, 1,243 tracks on 917 gcell edges (full-size 1,065
on 791), and none after three congestion rounds. Usage was 18.4% over M2 to M7 (full-size 18.4%), with the
tightest gcell at 86% of what detailed routing can fill (full-size 85%). The congestion map (``make
layout-congestion-image``, OpenROAD's global route of the tree stage's DEF) sorted by zone with
``scripts/congestion_spots.py``:

==================  =================  =================  =================
Zone                mean, full/se128   max, full/se128    > 80%, full/se128
==================  =================  =================  =================
region boundary     51.6 / 51.8        94.4 / 88.9        31 / 19
SRAM pin channels   47.9 / 48.1        100.0 / 100.0      260 / 274
beside SRAMs        59.3 / 58.8        100.0 / 100.0      445 / 475
west edge           48.5 / 46.8        85.7 / 85.7        13 / 7
switched region     53.5 / 53.8        91.7 / 91.4        79 / 113
always-on core      59.0 / 59.4        88.9 / 97.1        281 / 416
==================  =================  =================  =================

The taller FIFOs take 5.6 um of rows from the west end of each macro row. The always-on core under F0 and F1
is fuller (416 gcells over 80% against 281, one at 97%), and so is the switched region above F2 and F3, but no
zone overflowed and the hot spots are the full-size ones, beside the north row's rate-control RAM and in the
context pair's pin channel. No change to macros, channels, region, straps or density was needed.

Setup by path class
-------------------

``make path-classes`` at SS, func, on the global route (the router's estimates) and on the routed layout
(extracted). Worst slack of each class in ps; full-size figures from the run record Compact derivative:
measure first:

============  ========  ==========  ===========  =============
Class         GRT full  GRT se128   routed full  routed se128
============  ========  ==========  ===========  =============
SRAM read     45.7      52.8        54.8         67.2
carry         44.0      51.6        58.9         64.1
bit writer    57.1      58.4        70.1         85.1
binarizer     44.3      39.7        61.2         66.2
rate control  64.4      50.3        92.0         79.8
AXI, control  136.6     123.3       --           134.6
============  ========  ==========  ===========  =============

The worst estimate was a binarizer path from engine 2's FIFO read head (``u_se_fifo.head``) into the decode
segment, 21 cells deep, at 39.7 ps. The FIFO's read data still enters the prefetch registers, so the path
starts at the same register as in the base, and it came out at 66.2 ps once routed. No class came within 39 ps
of failing on the estimates, so detailed routing followed with the flow unchanged.

Sign-off of the first layout
----------------------------

``make GRADE=se128 signoff-grade`` on that layout (without ``--record``) passed 26 checks: setup +64.1 ps at
SS in func and func_sw_off, +6.52 ns in shift, hold +12.4 ps at FF and +30.6 ps at SS in every mode, cell
power 8.66 mW, cell area 9,263.2 um2, SRAM power 16.83 mW, worst drop 0.93%, 0 DRC markers, LVS clean and
the bench at 1.62 bins per cycle. Two checks failed, each on the configuration and not on the layout:

- ``sdc``, in all three modes: ``cell 'fakeregfile_64x64' not found``. The constraints set the SRAM derate on
  every master by name, and the derivative's sign-off loads no 64x64 view. The loop now skips a master that
  has no view (an empty list would derate every cell). The 850 MHz grade's netlist and layout rebuild to
  release 1.6's files with the change.
- ``mutants``: ``keep/fakeregfile_64x64: the design has 0 instances of this module``. The keep entry of the
  64x64 model moved from the common file to the four configurations that carry it.

The same run's own checks passed, among them QP latency (8 cycles at the controller), scan shift through 16
chains of 12,255 flops, the power-off simulation of both netlists and the power ratio (8.29%). An RTL check
run from a design file without the derivative's define was seen to fail on the wrapper's depth assertion
(``RESET XCHECK FAIL``), and the own RTL simulations now take the design file's defines.

Hand-off models of the first layout
-----------------------------------

The same run's hand-off failed one read-back. At SS in func and func_sw_off the model of ``cx_data[30]`` read
its hold 25.49 ps pessimistic against the flat timing, over the 25 ps that the model check allows (the 850 MHz
grade: 22.40 ps on the same pin). The models lump each port net into its pin, so a long port net costs the
driver's delay into the rest of the net. Placement had pulled the port buffers of ``cx_data[24]`` to
``cx_data[31]`` towards the rate controller, 48 to 95 um from their pins (80 um for ``cx_data[30]``, against
74 um in the 850 MHz grade).

================================  ==================  ===================
Figure                            first layout        port buffers moved
================================  ==================  ===================
farthest input port buffer        95.2 um             41.8 um
port buffers over 40 um           8                   6 (up to 1.8 um)
model hold, worst pessimistic     25.49 ps            17.92 ps
model late, worst optimistic      0.27 ps             0.41 ps
================================  ==================  ===================

``flow/port_buffers.tcl``, in the derivative's flow only (``PORT_BUFFER_REACH = 40``), moves a port buffer
farther than 40 um from its pin back towards it to that distance before detailed placement. It moved eight,
and legalization left six of them up to 1.8 um beyond. The buffer then drives the rest of the wire, which the
models keep inside the block. Every model check passed on that layout. The base layouts keep their placement
and their release 1.6 files.

Routed hold
-----------

The moved buffers changed the placement from there on, and the layout came out at +57.2 ps of setup and +10.9
ps of hold at FF in sign-off's timing (``--only sdc,mutants,goals,slack``, and ``make layout-eco-timing``
read the same), within the goals but under the 12 ps that the routed hold repair aims at. That repair reads the
fast corner from the one extraction that the clock balance makes, as the compact derivative's record found, so
the derivative repairs to 15 ps as the compact derivative does (``ROUTED_HOLD_MARGIN = 15``):

================================  ===================  ===================
Figure                            routed margin 12 ps  routed margin 15 ps
================================  ===================  ===================
setup at SS, func                 +57.2 ps             +57.2 ps
hold at FF, func and shift        +10.9 ps             +13.3 ps
hold at FF, func_sw_off           +12.0 ps             +13.3 ps
hold endpoints below 15 ps, func  767                  568
================================  ===================  ===================

A timing view taken in the layout folder just after the port buffers moved read +64.1 and +12.4 ps, the first
layout's figures, on a DEF with the new layout's sha256. Taken again in an empty folder it read sign-off's
figures. The cause was not found, so the figures here come from sign-off or from views in empty folders.

Release 1.8's run signs the derivative off (run record Release 1.8).
