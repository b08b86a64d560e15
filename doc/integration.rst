ERLANGEN-CABAC integration notes
================================

``cabac_enc`` is a flat ASAP7 block of about 61,000 cells, 720 of them spare, and 10 SRAM macros. It
holds four CABAC slice engines, a row rate controller and AXI4-Lite registers. Engines 2 and 3 with
their four SRAMs sit in the fence region VDD_SW along the south edge and run on the rail of the same
name, which the board switches. Everything else runs on VDD, and VSS is shared. The chip carries
four instances, one per encode pipeline, and places, powers, clocks, tests and times each of them as
described here.

The figures are in the tables at the end. They are written by ``scripts/integration_tables.py`` from
the routed layout, a sign-off run and the ECO timing view of the same layout, and each table names
the run that made it. Only a run whose verdict is PASS is signed off, and the tables say when theirs
is not.

Outline and pins
----------------

The outline is frozen. Die, core and the VDD_SW region are given in `Outline`_. The block has no
power ring and no supply pins on its edges. Its supplies enter only through the bump pads on M9.

Signal pins sit on three edges, as `Signal pins`_ lists them:

- The west edge has the syntax-element records, row complexity and QP (``se_*``, ``cx_*``, ``qp_*``).
- The north edge, east of the macros, has AXI4-Lite, ``irq``, both clocks, both resets and the test
  pins.
- The east edge has the bitstream (``bs_*``).

No pin lies on the south edge, nor on the part of the west and east edges beside the VDD_SW region.
The switched engines' pins sit just north of it, where their clamps and port buffers are placed in
VDD. West and east pins are on M4 and M6, north pins on M5 and M7, at least two tracks apart. The
pins are fixed, so the chip's floorplan must bring each interface to its edge. The block routes its
own signals on M2 to M7 and carries its power mesh on M8 and M9 over the whole area, so we expect
the chip to route around the block rather than over it.

Power
-----

Bumps
~~~~~

The block is fed from a bump array of 50 um pitch with 16 um pads, placed by the flow so that one
bump row runs through the middle of the VDD_SW region (`Bump array`_). The bumps of that row carry
VDD_SW and VSS. The rows above carry VDD and VSS in a checkerboard, and VSS takes half of all bumps.
Under every pad the M9 mesh has straps of the pad's own net, and these straps are the block's supply
pins in the DEF and the LEF.

The bump centres are not on a round grid relative to the block origin. Each instance must therefore
be placed so that its bump centres fall on the chip's 50 um bump grid, and the chip's bump map must
give each of those bumps the net in `Bump array`_.

VDD_SW is switched on the board. The block has no power switch, so the chip passes VDD_SW from the
package to the instance's VDD_SW bumps. Four instances can share one switched supply or have one
each. VDD must be on whenever VDD_SW is on, because the power intent knows only two states, all on
and VDD_SW off.

IR drop
~~~~~~~

Sign-off analyses the static drop of each rail at the 1x workload of the specification (the
residual-heavy stream at full clock rate, SRAMs at 1.6, 1.2 and 2.0 mW per macro). Each rail is fed
at points along the M9 straps under its own pads, with ideal supplies there. The block therefore
assumes no drop at its bumps. `Drop per rail`_ gives, per rail, the power and current of that
workload, the worst drop and where it lies.

The specification's limit is 3% at 1.25 times the peak workload, and drop is linear in current. In a
hierarchy the drops add, so the block's drop at 1.25x is its share of the 3%, and the rest is left
to the chip for the package, the bumps and its own distribution. Both shares are columns of `Drop
per rail`_. The chip must keep the drop from its supply to every bump of an instance, at 1.25 times
the currents in that table, within the share left to it. The limit applies to each rail, as in the
specification. Note that a cell sees its power and ground drops together.

Clocks
------

``core_clk`` runs at 1176 ps. ``ctl_clk`` runs at 2352 ps and is a synchronous divide-by-two of
``core_clk``'s source, with its rising edges aligned to every other ``core_clk`` rising edge. Paths
between the two clocks are timed as ordinary paths of one ``core_clk`` period, and the block has no
synchronizer between them. Which ``core_clk`` edge starts a ``ctl_clk`` period is free, because the
block finds the phase itself. The constraints add 35 ps of setup and 8 ps of hold uncertainty to
both clocks. These are the block's own margins.

Both trees are built inside the block. `Clock insertion`_ gives the insertion delay of each tree
over its registers at SS and FF, and `Mean clock arrival`_ the mean arrival that the port budgets
count from. The two trees are balanced against each other on the routed layout: the mean arrivals
of ``ctl_clk`` and ``core_clk`` at their registers differ by about 4 ps at SS and at FF, with
``ctl_clk`` later. In ``func_sw_off`` fewer ``core_clk`` registers are counted, because the case analysis
on the clamps holds the clock gates of the rate controller's slots for engines 2 and 3 closed. The
SRAM clock pins are not sinks in these tables.

The chip's clock unit must provide the following for each instance:

- ``core_clk`` and ``ctl_clk`` from one source, with the ``ctl_clk`` rising edge aligned to every other
  ``core_clk`` rising edge at the block's two clock pins. Sign-off timed the block with both pins
  switching together, so the difference between the two trees' means is already inside the block's
  timing.
- Skew between the two clock pins within what the paths between the clocks allow. The ``ctl_clk``
  pin may switch at most |ctl_clk later| after the ``core_clk`` pin and at most |ctl_clk earlier|
  before it (|clock pin skew run|, `Clock pin skew`_).
- Balance of each instance's clock pins against the chip's registers that share paths with the
  block. The chip's tree must treat each clock pin as a sink with the block's mean arrival as its
  insertion delay, so that the block's registers and the chip's switch together.

A ``ctl_clk`` pin that switches later than ``core_clk`` moves every ``ctl_clk`` register later by
the same amount. This costs hold on the paths from ``core_clk`` to ``ctl_clk`` and setup on the
paths back, and an earlier pin costs the other two. Each limit is therefore the smaller of the two
slacks it costs, worst over every mode at SS and FF (`Clock pin slack`_). Shift mode counts as well,
because hold does not depend on the clock period. The two trees share no buffer inside the block, so
the timer takes no reconvergence credit between them and the skew comes off these slacks in full.

The slacks already have the constraints' uncertainty taken off (35 ps for setup, 8 ps for hold).
That uncertainty stays the block's own margin and is not spent on the pins, so the limits are the
slacks as reported, rounded down to 0.1 ps. The chip's figure must cover every source of skew
between the two pins, its variation across corners included. The limits come from the ECO timing
view of the routed layout, which times each mode and corner as sign-off does. `Hold endpoints`_
gives the same view's count of hold endpoints with little slack.

Resets
------

Both resets are synchronous and active low. ``core_rst_n`` is sampled on ``core_clk`` and
``ctl_rst_n`` on ``ctl_clk``, so each must be driven from a reset synchronizer in its own clock
domain of the chip and meet its port budget. Each must be held for at least two ``core_clk`` cycles
and must cover a rising ``ctl_clk`` edge, with both clocks running.

.. list-table:: Resets of one domain (interface document, section Resets of one domain)
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``core_rst_n`` alone
     - engines, their FIFOs and output buffers, rate controller state, SRAM controllers, power control
       (VDD_SW back to isolated, held in reset and clock off). Every stream counts as restarted
     - SRAM contents and the ``ctl_clk`` registers
   * - ``ctl_rst_n`` alone
     - AXI interface, register file, IRQ, the held low half of an init table write, core accesses still
       pending (AXI ready outputs stay low until they are gone)
     - engines keep coding with the settings latched at slice start, and the rate controller keeps each
       stream's settings until its next frame

A core access (POWER, ENGINES, RC_RESTART, RC_STATUS, STATS, INIT) in flight at a core reset, or
arriving during it, ends once with SLVERR and no effect. An access accepted at the reset's last
``ctl_clk`` edge reaches the core after the reset, so it is performed and answered OKAY.

At power-up, with VDD on and both clocks running, both resets are asserted together and released
together, as the testbench does. Releasing ``core_rst_n`` first is harmless. Releasing ``ctl_rst_n``
first is allowed, but core accesses answer SLVERR until ``core_rst_n`` is released. No core output
is defined before the first ``core_clk`` edge inside the reset, and from that edge ``se_ready``,
``cx_ready``, ``bs_valid`` and ``qp_valid`` are low. No AXI output is defined before the first
``ctl_clk`` edge. Until the first ``core_clk`` edge the switched engines' clamps are not yet enabled
either, because their enable comes from a register that the reset sets.

After the core reset, power control holds VDD_SW isolated, in reset and with its clock off (POWER =
0x3) whether or not VDD_SW is on. To use engines 2 and 3, software runs the power-up sequence below
from its second step.

Switched domain
---------------

POWER holds isolation in bit 0, domain reset in bit 1 and clock on in bit 2. Power control holds the
domain in reset whenever isolation is on, so an engine never takes a record that its clamped
``se_ready`` hides.

.. list-table:: Power-down and power-up of VDD_SW
   :header-rows: 1

   * - Step
     - Action
     - VDD_SW
     - Isolation
     - Domain reset
     - Clock
   * - Down 1
     - stop records to engines 2 and 3, read ENGINES until both show idle
     - on
     - off
     - off
     - on
   * - Down 2
     - write POWER = 0x7
     - on
     - on
     - on
     - on
   * - Down 3
     - write POWER = 0x3
     - on
     - on
     - on
     - off
   * - Down 4
     - remove VDD_SW
     - off
     - on
     - on
     - off
   * - Up 1
     - restore VDD_SW
     - on
     - on
     - on
     - off
   * - Up 2
     - write POWER = 0x7, then wait 16 ``core_clk`` cycles
     - on
     - on
     - on
     - on
   * - Up 3
     - write POWER = 0x6
     - on
     - off
     - on
     - on
   * - Up 4
     - write POWER = 0x4
     - on
     - off
     - off
     - on
   * - Up 5
     - send the next SLICE_START to each engine, which initializes every context
     - on
     - off
     - off
     - on

From Down 2 to Up 3, ENGINES shows bit 3 (held by power control) for engines 2 and 3, and their
``se_ready`` and ``bs_valid`` are low. While isolation is on, every output of the switched engines
is clamped to 0 by AND gates in VDD:

- ``se_ready[3:2]``, ``bs_valid[3:2]``, ``bs_last[3:2]``, ``bs_data[127:64]`` and ``bs_bytes[7:4]``
- ``scan_out`` of the six VDD_SW chains
- the engines' row and slice reports to the rate controller and their status bits

Inputs of the switched engines need no clamp and are ignored. Engines 0 and 1, the rate controller
and the registers keep running. The clamp enable is isolation gated by ``test_mode`` low, so
``test_mode`` must stay low whenever VDD_SW is off.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` at the north edge (`Scan
chains`_). Each chain stays within one supply and one clock: VDD with ``core_clk``, VDD with
``ctl_clk`` (one chain) and VDD_SW with ``core_clk`` (the chains of engines 2 and 3). Every scan
flop takes its scan input into QN inverted, so a chain of odd length returns the complement of what
was shifted in, as the Inverting column shows.

In shift mode ``scan_en`` and ``test_mode`` are both high and both clocks run at 10 ns (100 MHz,
`Clock periods`_). ``scan_en`` selects the chains and holds every clock gate open. ``test_mode``
releases the clamps, so that the switched chains reach their ports. VDD_SW must therefore be on for
the whole test, or the switched chains and the outputs they feed are unknown. The isolation and
domain reset registers are on chains as well, so the block must be reset after a test before it is
used. In functional modes ``scan_en`` and ``test_mode`` are held low, and ``scan_out`` follows the
last flop of each chain.

Spare cells
-----------

The block carries 48 clusters of spare cells for metal-only changes, 16 in VDD_SW and 32 in VDD, on
a grid of about 22 um in each domain, so that every standard cell lies within 24 um of a cluster of
its own domain. A cluster holds two INVx1, an INVx2, two NAND2x1, two NOR2x1, an AOI21x1, an
OAI21x1, an AOI22x1, an AO22x1 (the two-input mux, with an inverter on its select), an XOR2x1, an
SDFHx1 and a BUFx4 to clock it, all LVT. Every input is tied low by the cluster's own TIELOx1 and
every output is open. The flop's clock pin is tied as well, so it draws no clock power; to use it, its
clock pin is moved to the spare buffer, whose input joins the nearest leaf net of the tree. A cluster
in VDD_SW is switched with engines 2 and 3 and may only serve a change there.

The spares are dont_touch in the database, and the flow finds them by structure (inputs on a tie
cell, outputs open), not by name. They count in the netlist and the hand-off views: 720 cells, of
which 48 tie cells, with their open outputs listed as such by the SPEF read-back. A chip-level flow
that removes unloaded cells or ties must keep them.

Port timing
-----------

Every port budget counts from the block's mean clock arrival at its registers, not from the clock
pin. A maximum input delay of B means that the data may reach the pin B ps after the clock edge as
seen at the block's registers. A maximum output delay of B leaves the chip B ps from the same edge
to its capturing register. `Port budgets`_ gives the budgets by interface and mode as the
constraints set them. In the functional modes they split the period as the specification's Timing
budgets section derives. In shift mode every port gets 3000 ps.

Every port has a minimum delay of 0 in every mode, which sets the hold needs at the boundary:

- At an input, the data must not change before the block's mean clock arrival. The chip's launch
  delay must cover any lead of its clock over the block's registers.
- At an output, the block only promises stable data up to its mean clock arrival. The chip's path to
  its register must cover that register's hold time and any delay of its clock behind the block's
  registers.

The block was timed with a BUFx4 driver on every input and a load of 4 fF on every output (8 fF on
``bs_*``). The chip must stay within these loads or buffer the pins.

The hand-off SDC (one file per mode) writes the same constraints as numbers against the clock at the
block's pin, for a chip that times the block as a black box or with its Liberty models. A maximum
input delay there is the budget plus the block's mean clock arrival at SS, and a minimum input delay
the arrival at FF. Output delays subtract the same arrivals. The mean arrivals per clock, mode and
corner are in `Mean clock arrival`_, and the header of each hand-off SDC lists the ones it used.

Hand-off views
--------------

``make handoff`` builds the views below into ``build/handoff`` from the final database, and reads
each back with a tool other than the one that wrote it. The constraints and timing models carry the
speed grade (``GRADE``: ``850mhz``, or ``1ghz`` from ``build/1ghz/handoff``) in their file names and
library names, and each hand-off SDC states its grade and clock periods in its header. This note and
its tables describe the 850 MHz grade.

The compact derivative's views are in ``build/compact/handoff``. They carry ``cabac_enc_compact`` where the
table below has ``cabac_enc``, both in the file names (``cabac_enc_compact.lef``,
``cabac_enc_compact_func_slow.lib`` and so on) and as the cell name inside every view: the GDS top cell,
the LEF macro and its FOREIGN, the module of both netlists, the SPEF's ``*DESIGN``, ``current_design`` in
the SDC and the Liberty cell and library. The chip instantiates it as ``cabac_enc_compact``, so both blocks
can share one library. Its constraints and models use the 850 MHz clocks.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``cabac_enc.gds``
     - the final GDS. The SRAMs are empty cells, because the kit has no layout for them
   * - Abstract
     - ``cabac_enc.lef``
     - pins, M9 supply pins under the pads, M1 to M9 obstructed over the block and cut back only
       around the pins
   * - Netlist
     - ``cabac_enc.v``
     - without physical-only cells
   * - Netlist with supplies
     - ``cabac_enc_supply.v``
     - the same netlist with VDD, VDD_SW and VSS connected
   * - Parasitics
     - ``cabac_enc_slow.spef``, ``cabac_enc_fast.spef``
     - one extraction per corner (slow is SS, fast is FF)
   * - Constraints
     - ``sdc/cabac_enc_GRADE_func.sdc``, ``sdc/cabac_enc_GRADE_func_sw_off.sdc``,
       ``sdc/cabac_enc_GRADE_shift.sdc``
     - port delays as numbers against the clock pins, see Port timing
   * - Timing models
     - ``lib/cabac_enc_GRADE_func_slow.lib``, ``lib/cabac_enc_GRADE_func_fast.lib``,
       ``lib/cabac_enc_GRADE_func_sw_off_slow.lib``, ``lib/cabac_enc_GRADE_func_sw_off_fast.lib``,
       each with its file name as library name
     - one per functional mode and corner (slow is SS, fast is FF), see `Timing model accuracy`_.
       The delays carry no derate, so the chip applies the constraints' 5%. There is no model of
       shift mode
   * - Power intent
     - ``cabac_enc.upf``
     - supply ports VDD, VDD_SW and VSS, domains PD_TOP, PD_ENGINE_2 and PD_ENGINE_3, clamps inside the
       block

Timing model accuracy
---------------------

The router writes each model from the routed netlist and its SPEF, with an ideal ramp at every input
port and the SDC's load at every output. Each corner's models are written in a session that has only
that corner loaded. With both corners loaded, the router gives the fast model the slow corner's
clock-to-output, and a chip would read hold at the block's outputs too well. The read-back below would
show that as optimism at the outputs' early arrivals. The arcs of a port therefore include its port net, the wire
between the pin and the port buffer, with the delay and slew degradation that the extraction gives it.

What a Liberty pin cannot carry is the net's resistance as seen by the top's driver. The pin has one
capacitance, so the driver sees the whole port net, while through the resistance it sees less. On late
paths this is pessimistic. On early paths it is optimistic: hold at an input, the capture clock of a
setup check and the launch clock of an early output. We therefore give every input pin, the clocks
included, two capacitances:

- the whole port net and buffer pin (the upper end of ``rise_capacitance_range`` and
  ``fall_capacitance_range``), for late paths
- the near capacitance of the net's pi model, reduced from the same corner's SPEF (the lower end),
  for early paths. No driver sees less.

``scripts/handoff_liberty_pins.py`` sets the lower ends after the router has written the model, and
says so in the model's header. The chip's timer must use the capacitance ranges for early paths. A
timer that reads only the ``capacitance`` attribute takes the whole net on early paths too. The
models stood so before this change, and at commit ``ea40c05`` the read-back found them up to 1.0 ps
optimistic on the release 1.0 database (hold of ``cx_data[18]`` at FF).

``make handoff-timing`` reads each model back. The model is instantiated in a wrapper whose ports are
its pins and timed under the mode's hand-off SDC, so its inputs see the same BUFx4 drivers and its
outputs the same loads as the flat timing of the routed netlist with its SPEF. The two are compared
port by port: the setup and hold required times at every input and the late and early arrivals at
every output. The read-back fails where a figure is more than 0.5 ps optimistic or more than 25 ps
pessimistic.

In the release 1.9 run (``make signoff`` at commit ``d816439``), no figure of the 850 MHz grade's models is
optimistic by more than 0.005 ps. The worst pessimism of func was:

======  ===============================  ================================  ============================  ============================
Corner  Setup at inputs                  Hold at inputs                    Late at outputs               Early at outputs
======  ===============================  ================================  ============================  ============================
SS      16.1 ps (``cx_data[30]``)        21.5 ps (``cx_data[30]``)         0.9 ps (``bs_data[95]``)      4.3 ps (``scan_out[8]``)
FF      8.5 ps (``cx_data[30]``)         11.5 ps (``cx_data[30]``)         0.5 ps (``scan_out[3]``)      2.1 ps (``scan_out[7]``)
======  ===============================  ================================  ============================  ============================

func_sw_off was no worse than func in any figure. Part of the pessimism is the near capacitance,
through the clock pins in setup and early outputs. The hold of the complexity inputs grows with the port net
between the pin and its buffer, so every layout keeps its input port buffers within 20 um of their pins; at
40 um ``cx_data[30]`` read 28.0 ps (run record Release 1.9).

The release 1.0 read-back compared the flat required time before the driver's delay with the model's
behind a driver cell, and counted a later setup required time as pessimistic. The figures in the
hand-off section of the release 1.0 record therefore do not measure the models' error.

Top-level routing trials
------------------------

``make top-trial`` places four instances of an abstract in a 2 x 2 top and routes every signal pin to a port
of its own, or to one shared port for the clocks, resets, ``scan_en`` and ``test_mode``: the 850 MHz grade's
abstract in ``cabac_quad`` and the compact derivative's in ``cabac_quad_compact`` (see Compact derivative). In
both, the lower row is mirrored so that the two rows face each other on their south edges, which have no pins.
In the full-size top the right column is mirrored as well, so that every west edge faces the die edge. In the
release 1.6 run all 2448 instance pins of the 2430 nets of each top were reached from outside the outlines and
routed on M2 to M7 without global-route overflow, with no wire over an obstruction and no marker of the router:
85,838 um of wire on a die of 402.120 x 356.040 um, and 97,507 um on 391.958 x 305.860 um. The run record
Top-level routing trials derives the dies and channels. The 128-record derivative's abstract in the full-size
top, ``cabac_quad_se128``, routed in the release 1.8 run to the full-size top's DEF with the cell name changed,
since its pins are the 850 MHz grade's.

.. image:: images/cabac_quad_routed.png
   :alt: The four instances with their pins routed to the die edges, the east pins through the middle channel

A chip that mirrors the block must allow for the following:

- The outline is not a whole number of the 192 nm period of the pin layers' tracks. A mirrored instance
  has its M6 pins (mirrored in y) or its M7 pins (mirrored in x) off the kit's tracks, and the router
  reaches a block pin only from a track. The trial adds a set of tracks through those pins.
- The bump rows lie 25.65 um from the south edge and 8.0 um from the north edge. Two rows that face each
  other on their south edges keep the 50 um bump grid only 48.7 um apart (or 50 um more). Columns must be
  a whole number of 50 um apart, because the bumps are 16.044 um from both the west and the east edge.
- The bump grid and the tracks cannot both be met exactly. The trial is 4 nm off the bump grid in y and
  64 nm in x.

The trials show routability and pin access only. They have no timing at the top, no power grid and no
supply connection to the bumps, and no antenna check (neither the kit nor the abstracts have the data). Their
merged GDS was not run through the sign-off deck. OpenROAD's DRC check of the routed tops reports 3 markers in
the full-size and 128-record tops and 4 in the compact one, which the router's own check does not. They come from the windows that OpenROAD's check cuts the die
into, not from the wires (the same DEF gives 0 to 8 markers as the windows move), and stand as open items.

Changes between releases
------------------------

Release 1.1 keeps the outline, pins, bumps and RTL of release 1.0. It adds the spare cells, repairs
hold to at least +12 ps at FF, and its Liberty models take each input's near port-net capacitance as
the lower end of the pin's range. A chip that took release 1.0 must replace every view.

Release 1.2 makes a write to RC_ROWS store Clip3(2, 34) of the written count (ERLANGEN-CABAC
interface, Row rate control). It is a metal-only ECO on release 1.1: 14 spare cells of two clusters
are rewired on M1 to M4, and no cell, pin, bump, via above V5 or wire above M6 changes. A count
outside 2 to 34 now reads back as 2 or 34, and frames longer than 34 rows are no longer coded as in
release 1.1 (ERLANGEN-CABAC interface, Row counts outside 2 to 34).

A chip that took release 1.1 replaces these views:

- the GDS, both netlists and both SPEF files, which carry the new connections and wires;
- the four Liberty models. The setup arcs of ``ctl_rst_n`` moved by up to 72 ps at SS and 31 ps at
  FF, because its reset term now reaches the RC_ROWS registers through two spare gates, and the
  minimum-period arc of ``ctl_clk`` by up to 1.5 ps. Every other arc moved by less than 0.5 ps, from
  the coupling of nets beside the changed wires;
- ``sdc/func_sw_off.sdc``, whose mean ``core_clk`` arrival at SS moved by 0.01 ps, and every port
  delay with it.

The LEF abstract, the UPF and the SDC of func and shift are the same files as in release 1.1.

Release 1.3 is a new base-layer release with release 1.2's behaviour. Its RTL carries the RC_ROWS clamp,
isolates the record and complexity data at their port registers while valid is low, and gives the
core side's request registers a clock gate of their own. Synthesis, the clock tree, hold repair and scan
order changed to recover power and area (run record Release 1.3). The outline, the signal pins and their
order, the bumps and the UPF are unchanged, and so are the scan ports and chain lengths. Every view of
release 1.3 is issued anew, and a chip that took release 1.2 replaces all of them. What changed in them:

- the GDS, both netlists and both SPEF files, which are a new layout;
- nothing in the LEF abstract and the UPF but the header line that names the run, because the outline,
  pins, obstructions and power intent are those of release 1.2;
- the four Liberty models. ``make handoff-compare`` lists the arcs that moved against release 1.2's.
  The setup arcs of ``se_valid`` grew by up to 248 ps at SS, because each valid now also gates its data
  into the port register. Those of ``s_axi_rready`` (229 ps) and ``ctl_rst_n`` (184 ps), the ``ctl_clk``
  minimum period (196 ps) and the transitions of ``qp_data`` (126 ps at FF) moved with the new layout.
  Every port still meets its budget. Scan inputs whose chain now starts at a register of the other clock
  have their arcs to that clock;
- the SDC of every mode, whose port delays count from the new mean clock arrivals;
- the scan order within each chain, which the tree now decides. Test patterns must be generated again.

Standard-cell power under the workload fell from 12.25 to 11.01 mW at TT and idle power from 1.78 to
0.92 mW. The clock pins may now differ by more than before (`Clock pin skew`_).

Release 1.4 adds a 1.0 GHz speed grade and changes nothing in the 850 MHz grade's layout: its GDS, netlists,
SPEF files, LEF abstract and UPF are release 1.3's, and its four timing models equal release 1.3's arc for arc
(``make handoff-compare``). A chip that took release 1.3 at 850 MHz takes nothing new, but the file and library
names of its constraints and timing models now carry the grade (``cabac_enc_850mhz_MODE.sdc``,
``cabac_enc_850mhz_MODE_CORNER.lib``), and a chip that takes the views again must use the new names.

Release 1.9 is a new base-layer release of every layout: both speed grades and both derivatives. Its RTL
mends three behaviours at the ports (ERLANGEN-CABAC interface):

- Row rate control: a stream may have four complexities taken on ``cx_*`` whose QPs have not yet left on
  ``qp_*``, and within that bound no stream's complexities, ``cx_ready`` or QPs wait on another stream's rows. In
  earlier releases a second early complexity of one stream held up every other stream's complexities and QPs,
  up to a deadlock where one engine codes two streams. A fifth complexity of one stream holds ``cx_ready`` low
  for every stream until that stream's oldest QP has left.
- Resets: ``qp_valid`` is low from the first ``core_clk`` edge that samples ``core_rst_n`` low, as ``se_ready``,
  ``cx_ready`` and ``bs_valid`` are. Earlier releases could hold it high for that first cycle.
- Record order: a ROW_END before an engine's first SLICE_START since its reset is a record error, dropped with
  the engine's IRQ bit set. Earlier releases took it and ended a row of stream 0.

Mode decision and software that keep to the interface need no change. The outline, the signal pins and their
order, the bumps, the UPF, the scan ports and chain lengths and every port budget are unchanged. Every view of
release 1.9 is issued anew, and a chip that took an earlier release replaces all of them:

- the GDS, both netlists and both SPEF files, which are a new layout;
- the LEF abstract, whose outline, pins and pin layers are release 1.8's (the tables of pins and bumps at the end
  came out unchanged), with the new layout's obstructions;
- the four Liberty models of each layout, which ``make handoff-changes`` lists arc by arc against release 1.8's
  (``build/handoff/changes_1_3.txt``, ``build/1ghz/handoff/changes_1_4.txt``,
  ``build/compact/handoff/changes_1_5.txt``). In every model most arcs moved, and the largest change is the setup
  constraint of ``cx_data[30]`` (up to 256 ps at SS in the 850 MHz grade and 260 ps in the compact derivative).
  Every port still meets its budget in sign-off;
- the SDC of every mode, whose port delays count from the new mean clock arrivals;
- the scan order within each chain, which the layout decides. Test patterns must be generated again.

ID still reads 0x4341_0004 in every layout, as in every base-layer layout since release 1.0, so software cannot
tell release 1.9 from an earlier release by ID. A chip that must know needs its own record of the release it
carries. Revision 1 (below) is a metal-only change of the 850 MHz layout of releases 1.3 to 1.8. It is not made
on release 1.9, so a chip that takes release 1.9 takes every mask new, with metal revision 0.

Metal revision 1
----------------

Release 1.7 makes revision 1 of the 850 MHz grade, chip 1's block. It is a metal-only ECO on the 850 MHz base
layout (release 1.3's): one spare AO22 of the VDD domain is wired into the read path of ID, and ID bits [7:4]
read the metal revision, 1. ID then reads 0x4341_0014. No other register, port or behaviour changes, and no
cell, pin, bump or shape from V4 up moves. The base layouts (both grades and the compact derivative) are
unchanged and keep revision 0, where ID reads 0x4341_0004.

Revision 1 is built at commit ``a4db0ea`` (release 1.8), where ``make signoff`` writes its views into
``build/rev1/handoff`` and reads them back like the base's. Its gate list binds net names of that 850 MHz
layout, so the revision is not made on release 1.9's layout; its flow, patches and checks stay in the tree and
run at that commit. Against the base's views of that commit (``build/handoff``):

- the GDS, both netlists and both SPEF files carry the new gate and wires. Only the masks V1, M2, V2, M3, V3
  and M4 change (run record Release 1.7, Mask-change report). A chip that already holds the base layout's
  masks from V4 up keeps them;
- the LEF abstract and the UPF are the same files, byte for byte, so the chip floorplan, the top-level trial
  and the power intent stand unchanged;
- the four timing models move by at most 0.07 ps on any arc, within their 0.5 ps accuracy bound, so chip
  timing closed on the base models holds. The ECO's path into the read data does not reach a port;
- the SDC of every mode moves ``ctl_clk``'s mean arrival at FF by 0.01 ps, and its port delays with it.

The tables at the end hold for revision 1 as well. ``scripts/integration_tables.py``, run on revision 1's layout,
sign-off run and ECO timing view of the release 1.7 run, wrote the same tables but for one figure: setup at SS
in shift mode, 6,352.8 ps against the base's 6,352.9 ps.

Software tells the revisions apart by ID bits [7:4] (ERLANGEN-CABAC interface, Registers). It should
identify the block by bits [31:8] and [3:0] (0x4341_00 and NUM_ENGINES) and read bits [7:4] as the
revision, so that a later revision is still recognised. Drivers that compared the whole word with
0x4341_0004 must be changed before they meet revision 1.

Speed grades
------------

The 1.0 GHz grade has the same outline, signal pins, bumps, power pins, UPF, scan ports and chain lengths as
the 850 MHz grade, so the chip floorplan, power grid, bump map and power intent serve both. Everything that
follows from the layout is its own: the GDS, both netlists, both SPEF files, the constraints and the timing
models. The grade's views are in ``build/1ghz/handoff``, and its constraints and models carry ``1ghz`` in
their file and library names (``cabac_enc_1ghz_func.sdc``, ``cabac_enc_1ghz_func_slow.lib`` and so on), so
that a chip cannot take one grade's timing for the other's. Each hand-off SDC states its grade and periods in
its header. The LEF abstracts of the two grades differ only in their header line.

The 1.0 GHz grade's clock figures differ from the 850 MHz grade's above (run record Release 1.9):

==================================================  ===============  ===============
figure                                              850 MHz          1.0 GHz
==================================================  ===============  ===============
``core_clk``, ``ctl_clk`` periods                   1176, 2352 ps    1000, 2000 ps
mean ``core_clk`` arrival at SS, FF                 280.0, 161.3 ps  262.8, 154.5 ps
``ctl_clk`` against ``core_clk`` at SS, FF          3.8, 4.2 ps      8.8, 7.5 ps
                                                    later            earlier
``ctl_clk`` pin later than ``core_clk``, at most    62.8 ps          60.2 ps
``ctl_clk`` pin earlier than ``core_clk``, at most  44.7 ps          20.2 ps
Liberty against flat timing, worst                  0.00 ps          0.05 ps
optimistic, pessimistic                             21.5 ps          20.4 ps
==================================================  ===============  ===============

The port budgets are the same in picoseconds in both grades. The tables at the end (`Tables`_) describe the
850 MHz grade. The same tables for the 1.0 GHz grade, written by the same script from that grade's sign-off run
and layout, are committed beside the 850 MHz grade's.

Compact derivative
------------------

``cabac_enc_compact`` is the 850 MHz block in a smaller outline for slots of 172.000 x 122.000 um. Its
function, registers, ports, clocks, port budgets, resets, UPF, scan ports and chain lengths and spare cells are
those of the 850 MHz grade, so everything above holds for it except what this section gives. Its views are
in ``build/compact/handoff`` under its own name, and its tables, written by the same script from its sign-off
run and layout, are committed beside the 850 MHz grade's.

Outline, pins and bumps
~~~~~~~~~~~~~~~~~~~~~~~

The die is 171.990 x 121.770 um (20,943 um2), the core 167.670 x 117.450 um inside margins of 2.16 um, and
the VDD_SW region spans the core's width from y = 1.46 to 46.06 um. The pins keep their edges, layers, order and
spacing. Each edge's pins are moved as a group by a whole number of the 192 nm track period, so that they
start at the same place in their window as on the full-size die:

==========  ======  =========================  ===========================
Edge        Pins    Full-size                  Compact
==========  ======  =========================  ===========================
west        317     y 50.844 to 124.284 um     y 47.196 to 120.636 um
east        148     y 50.844 to 80.464 um      y 47.196 to 76.816 um
north       147     x 142.524 to 175.452 um    x 135.612 to 168.540 um
==========  ======  =========================  ===========================

Pins on the east and north edges keep their depth into the die, so they move with those edges.
``flow/pins_compact.csv`` lists every pin's layer and shape. The chip's floorplan must bring each
interface to the same edge as for the full-size block, over a shorter span.

The bump array has the same pitch, pads and nets as on the full-size die, three rows of four bumps:

==========  ==========  ==========  ==========  ==========
y (um)      x 10.995    x 60.995    x 110.995   x 160.995
==========  ==========  ==========  ==========  ==========
113.770     VDD         VSS         VDD         VSS
63.770      VSS         VDD         VSS         VDD
13.770      VDD_SW      VSS         VDD_SW      VSS
==========  ==========  ==========  ==========  ==========

The rows lie 13.77 um from the south edge and 8.0 um from the north edge, and the columns 10.995 um from the
west and east edges. An instance must be placed so that these centres fall on the chip's 50 um bump grid. Two
instances that face each other on their south edges keep that grid with 22.46 um between those edges (or 50 um
more), and two side by side with 28.01 um between them (or 50 um more). Neither side is a whole number of the
192 nm track period, so mirrored instances need the extra M6 and M7 tracks that the top-level routing trial
adds.

Placement in the second chip's slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level trial places four derivatives as a 2 x 2 array of slots with exactly these gaps, and every one of
its 48 bump centres lies on one 50 um grid, with no offset:

========  ===========  ================  ====================================
Instance  Orientation  Origin (um)       Slot (um)
========  ===========  ================  ====================================
u_enc0    MX           9.984, 19.930     9.974, 19.700 to 181.974, 141.700
u_enc1    MX           209.984, 19.930   209.984, 19.700 to 381.984, 141.700
u_enc2    R0           9.984, 164.160    9.974, 164.160 to 181.974, 286.160
u_enc3    R0           209.984, 164.160  209.984, 164.160 to 381.984, 286.160
========  ===========  ================  ====================================

The columns are 200.000 um apart and the rows 144.230 um. Each die sits in its slot flush with the slot's edges
that face the channels. A column that starts on a whole number of the 192 nm track period has all its pins on
the kit's tracks. The second column is not mirrored: the die's width is 6 nm over a whole number of the M5
pitch and 22 nm over one of the M7 pitch, so at this pitch a mirrored column would have its M5 and M7 pins 14
and 10 nm off the first column's tracks, and the router could not use both sets. Unmirrored, both columns' M7
pins share the kit's tracks, and a second set of M5 tracks 16 nm away serves the second column. The rows
mirrored in y need one more set of tracks on M4 and on M6, as in the full-size trial. The second column's west
pins then face the channel between the columns, which carries 465 nets of each row in the trial.

.. image:: images/cabac_quad_compact_routed.png
   :alt: Four compact derivatives in their slots, with the right column's west pins routed through the middle channel

Figures that differ
~~~~~~~~~~~~~~~~~~~

The derivative's clock trees, drop and models are its own (release 1.9 run at commit ``d816439``, from which
the derivative's tables are written):

==================================================  ===============  ===============
figure                                              850 MHz          compact
==================================================  ===============  ===============
mean ``core_clk`` arrival at SS, FF                 280.0, 161.3 ps  266.3, 158.0 ps
``ctl_clk`` against ``core_clk`` at SS, FF          3.8, 4.2 ps      9.1, 8.8 ps
                                                    later            earlier
``ctl_clk`` pin later than ``core_clk``, at most    62.8 ps          64.9 ps
``ctl_clk`` pin earlier than ``core_clk``, at most  44.7 ps          18.6 ps
Liberty against flat timing, worst                  0.00 ps          0.03 ps
optimistic, pessimistic                             21.5 ps          20.4 ps
drop at 1x, VDD, VDD_SW, VSS                        0.72, 0.85,      0.90, 0.91,
                                                    0.91%            0.89%
==================================================  ===============  ===============

What differs for a chip:

- The cell name in every view is ``cabac_enc_compact``, and the chip instantiates it under that name. Both
  blocks can share one library (One library for the three blocks, below).
- The outline, the pin positions and the bump positions above, and with them the chip's floorplan, bump map
  and package routing for the slot.
- Every view that follows from the layout: GDS, LEF, both netlists, both SPEF files, the constraints (whose
  port delays count from the derivative's own mean clock arrivals) and the timing models.
- The scan order within each chain, which the layout decides. Test patterns are generated for the derivative
  on its own netlist.

128-record derivative
---------------------

``cabac_enc_se128`` is the 850 MHz block with 128 records in each engine's SE FIFO, for a chip whose stream
packer can hold ``bs_ready`` low for longer than 64 records of buffering cover. Its function at the ports,
registers, ports, clocks, port budgets, resets, UPF, scan ports, outline, pins and bumps are the 850 MHz grade's,
so everything above holds for it, and chip 1 can take it in the same slots. Its views are in
``build/se128/handoff`` under its own name.

What differs for a chip:

- Each engine takes exactly 64 records more before ``se_ready`` falls while its ``bs_ready`` is held low
  (ERLANGEN-CABAC interface, Records taken under back-pressure). No register shows the depth, and ID reads
  0x4341_0004 in both blocks, so software that must tell them apart needs the chip's own record of which block
  it carries.
- The cell name in every view is ``cabac_enc_se128``, and the chip instantiates it under that name. The three
  blocks can share one library (below).
- The LEF abstract has the 850 MHz grade's size, pins and pin layers, checked shape by shape by ``make
  handoff-lef-same``. Only its obstructions differ, over the taller FIFO macros, so the chip's floorplan, bump
  map, package routing and top-level wiring stand. The top-level trial routed four of them in the full-size top
  to the same DEF as the 850 MHz grade's, cell name aside.
- Every view that follows from the layout must be taken from the derivative: GDS, LEF, both netlists, both SPEF
  files, the constraints and the timing models. The scan order within each chain differs, so test patterns are
  generated on its own netlist.
- The SRAM power is 16.8 mW at 1x (10.4 mW on VDD, 6.4 mW on VDD_SW), 1.6 mW more than the 850 MHz grade's, and
  the chip's supply budget should take it.

The derivative's clock trees, drop and models are its own (release 1.9 run at commit ``d816439``). Its
tables, written by the same script from that run, are committed beside the 850 MHz grade's:

==================================================  ===============  ===============
figure                                              850 MHz          128-record
==================================================  ===============  ===============
mean ``core_clk`` arrival at SS, FF                 280.0, 161.3 ps  294.2, 168.7 ps
``ctl_clk`` against ``core_clk`` at SS, FF          3.8, 4.2 ps      15.7, 8.4 ps
                                                    later            earlier
``ctl_clk`` pin later than ``core_clk``, at most    62.8 ps          66.5 ps
``ctl_clk`` pin earlier than ``core_clk``, at most  44.7 ps          18.7 ps
Liberty against flat timing, worst                  0.00 ps          0.43 ps
optimistic, pessimistic                             21.5 ps          21.9 ps
drop at 1x, VDD, VDD_SW, VSS                        0.72, 0.85,      0.73, 0.81,
                                                    0.91%            0.94%
==================================================  ===============  ===============

The skew that the chip may leave between the two clock pins stays above release 1.1's 37.0 ps later and 17.5 ps
earlier in both blocks, so one clock plan serves either block in the slot. Both keep their input port buffers
within 20 um of their pins, and the models account for the port nets that remain.

One library for the three blocks
--------------------------------

The 850 MHz grade, the compact derivative and the 128-record derivative can go into one chip library. ``make
gds-library`` merges their GDS files and checks the result, and ``make signoff`` runs it on the views that it
writes:

- The three top cells, LEF macros and Liberty cells are ``cabac_enc``, ``cabac_enc_compact`` and
  ``cabac_enc_se128``, and every Liberty library has a name of its own (the grade or derivative, mode and
  corner).
- Every cell that two or more GDS files hold (the kit's standard cells and the via cells) has the same geometry,
  layer by layer, and every other cell belongs to one top only. The via cells that only one layout uses carry
  names that only it uses.
- The SRAM macros ``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` are placed in the blocks
  and drawn in none (the 128-record derivative places no 64x64). The chip takes their layout from its memory
  library, once for all blocks.
- Every LEF macro uses the layers M1 to M9 and names no site.

The GDS files are written with every date record set to zero, so two builds of one release give the same
files byte for byte and can be compared by their sha256. In the release 1.6 run the merged library held 221
cells under two top cells (run record Release 1.6).

Estimates and open items
------------------------

The following figures are estimates:

- Every path through an SRAM. The kit has typical-only Liberty views of the SRAMs, which sign-off
  uses at every corner with 10% derate (twice the cells'). The SRAM arcs of the Liberty models rest
  on the same views.
- SRAM power. It is the specification's figure per macro, not a characterized one, so the power and
  drop figures are estimates too. The activity comes from a simulation without cell delays, so
  glitch power is left out.
- Parasitics. The kit has one set of RC rules, which serves both the slow and the fast corner.

The following was not run:

- timing, a power grid and bump connections at the top, which the top-level routing trials leave out
- an antenna check, because the kit has no antenna rules, and the LEF carries no antenna data for
  the pins
- a chip-level IR analysis, because the block's analysis assumes ideal supplies at its bumps
- timing of a capture or at-speed test mode, test pattern generation and fault coverage
- DRC on the whole die, because the sign-off deck runs on a sample of windows

Tables
------

.. include:: integration_tables.rst
