Closure of the routed layout
============================

The first full pass (layout of RTL ``371c9df`` with the flow of ``e628d87``) passed sign-off, but its
routed netlist did not pass the power-off simulation. This record covers the causes, the fixes and
two closing runs. Each was ``make signoff`` as one command in a clean checkout with ``build/`` linked
to an empty folder, on eight threads. The first (commit ``9d1be17``) passed everything but left the
two clock trees 47.7 ps apart. The second (commit ``65d837e``) balanced them, and its figures are the
ones given below unless a line says otherwise. The RTL is unchanged (``371c9df``), and so is the
outline.

Domains of the layout
---------------------

The routed power-off simulation stopped on five nets. We rebuilt the first pass's layout from its
commit, and the new layout check against the UPF, which takes each cell's domain from its place and
its supply pins in the DEF, reports the same five cells and one more::

    clamp g_engine[3].u_iso.g_clamp[0].u_clamp is AND2x6_ASAP7_75t_L, not the UPF's AND2x2_ASAP7_75t_L
    clamp scan_clamp_11 is AND2x2_ASAP7_75t_SL, not the UPF's AND2x2_ASAP7_75t_L
    clamp scan_clamp_4 is AND2x2_ASAP7_75t_SL, not the UPF's AND2x2_ASAP7_75t_L
    clamp scan_clamp_9 is AND2x4_ASAP7_75t_L, not the UPF's AND2x2_ASAP7_75t_L
    rebuffer390 (INVx2_ASAP7_75t_L, on VDD) reads switched net g_engine[2]...u_ctx_store._0191_ ... without a clamp
    port cell rebuffer3852 on scan_in[2] is on VDD_SW
    UPF LAYOUT FAIL: 6 faults

The old check found switched cells by instance name and saw none of these. There were four causes:

- No stage kept repair off the clamps. They are now found from the UPF's isolation signals through
  buffers and inverters, marked dont_touch before the floorplan's repair (the scan clamps as soon as
  the stitch adds them), and every stage that connects supplies stops the flow if a clamp has lost
  its cell or its mark.
- The floorplan's repair runs before the region is made, and its new cells were then taken for
  netlist cells and placed by name. Netlist cells are now marked before that repair, so added cells
  take the domain of their driver (a tie cell that of its loads). Tie cells had been skipped as well,
  because their LEF class is not plain CORE.
- The repair after global routing legalized without the region hooks. It now runs in the hook after
  global routing, with new cells grouped before each legalization, and the flow's own repair there is
  off.
- Repair removed the input buffer of ``scan_in[2]`` and drove the port net from a new inverter inside
  the region. Port buffers are now kept under dont_touch after global placement. This one came back
  in a clean rebuild after the other fixes and was caught by the same check on the routed DEF.

Marking the clamps dont_touch had a side effect that sign-off caught: the flow's port buffering skips
a port whose driver is dont_touch, so the 70 clamped outputs of engines 2 and 3 lost their buffers
(``electrical``: "70 ports meet logic with no buffer or pad between"). Each such port now gets a buffer
at the port, on VDD, after global placement.

On the closing run's layout the check passes on the placed and the routed DEF::

    check_upf_layout: 55462 switched and 81922 always-on cells by place and supply, 20854 cells of
    the switched elements, 258 clamps on 267 enable cells, 24781 switched nets, 605 port cells
    UPF LAYOUT PASS

CI runs the same check on the placed design.

ECO timing view
---------------

The ECO stage had read a hold slack of -48.8 ps where sign-off read +4.6 ps. Its session read the
flow's SDC with ``scan_en`` free, loaded both corners, and never read its extraction back, so the
timer saw no wires. The new view times each mode at each corner in a session of its own, with the
mode's SDC after the tree, the extraction of the flow's rules with the platform's via resistances read
back from SPEF, and run-time copies of the sequential views whose clock gates pass the clock whatever
SE holds. In the router's own timer that view still read up to 41 ps apart from sign-off, so it runs
in OpenROAD on the routed DEF. On the closing run's database, before any repair:

===========  ======  =====================  =====================
Mode         Corner  Setup ECO / sign-off   Hold ECO / sign-off
===========  ======  =====================  =====================
func         SS      +57.7 / +57.7 ps       +16.4 / +16.4 ps
func         FF      +337.9 / +337.9 ps     +5.2 / +5.2 ps
func_sw_off  SS      +57.7 / +57.7 ps       +16.4 / +16.4 ps
func_sw_off  FF      +382.8 / +382.8 ps     +5.2 / +5.2 ps
shift        SS      +6469.7 / +6469.7 ps   +16.4 / +16.4 ps
shift        FF      +6703.8 / +6703.8 ps   +5.2 / +5.2 ps
===========  ======  =====================  =====================

No figure was negative, so no ECO was needed and the signed-off layout is the flow's own. The ECO
round (``make layout-eco``) was run once on an earlier routed database of this flow: it repaired hold
at FF with a 10 ps margin in the router's timer, rerouted with no marker, and the view then read
+9.2 ps of hold where it had read +5.9 ps. That result was not signed off.

Clock balance
-------------

The first closing run's clock report read::

    slow     ctl_clk mean 335.8 ps, core_clk mean 288.1 ps, difference +47.7 ps

The flow sets the delay chain at the ``ctl_clk`` root after the clock tree, on placement estimates,
and those put the ``core_clk`` tree's long wires at 330 ps where the routed tree comes to 288 ps.
Global-route estimates read the same 330 ps, so the chain is now trimmed after detailed routing: the
routed trees are extracted, and the chain loses one buffer at a time from the port, each followed by
an incremental route, while ``ctl_clk``'s mean arrival stays later than ``core_clk``'s by more than
half a buffer (12 ps)::

    Routed clock balance: core_clk 279.3 ps, ctl_clk 329.5 ps before and 281.1 ps after removing 2 buffers
    slow     ctl_clk mean 287.1 ps, core_clk mean 288.1 ps, difference -1.0 ps
    fast     ctl_clk mean 165.6 ps, core_clk mean 171.7 ps, difference -6.1 ps

The worst slack of every mode and corner stayed the same.

Closing run
-----------

Sign-off, 21 minutes (commit ``65d837e``; the whole ``make signoff`` took 39 minutes)::

    PASS  slack        54 of 54 items passed, 283 s
    PASS  routing      6 of 6 items passed, 498 s
    PASS  clocks       24 of 24 items passed, 1013 s
    PASS  ir           3 of 3 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the die area of the frozen outline (24,336 um2). Worst paths, the same in the ECO
view and in sign-off:

===========  ======  =====  =====================================================  =========
Mode         Check   Slack  Start and end                                          Corner
===========  ======  =====  =====================================================  =========
func         setup   +57.7  ``g_engine[3]...u_bit_writer.chunk_bits[0]`` to         SS
                            ``...u_byte_packer.report_extra_bits[23]``
func         hold    +5.2   ``g_engine[3]...code_descriptor[67]`` to                FF
                            ``...decode_segment[0][22]/SI``
func_sw_off  setup   +57.7  as func                                                SS
func_sw_off  hold    +5.2   as func                                                FF
shift        setup   +6469  ``engine_reset_n_q[0]`` to ``se_ready[0]``              SS
shift        hold    +5.2   as func                                                FF
===========  ======  =====  =====================================================  =========

Drop at the specification's workload, fed at the bump pads: VDD 0.73% (5.08 mV at engine 0's context
SRAM), VDD_SW 0.80% (5.6 mV at engine 3's context SRAM), VSS 1.12% (7.83 mV at an SRAM clock buffer),
against 2.4% on each rail. The SRAMs carry the specification's 15.23 mW.

The project's own checks ran after it on the same layout, from the same command:

========================  =======================================================================
Check                     Result
========================  =======================================================================
``qp-latency``            pass, largest 8 cycles at the rate controller (bound 12), run ``row_ends``
``layout-check``          pass, 94 items, utilization 54.4% at placement
``upf-layout-placed``     pass
``reset-xcheck``          pass, RTL and synthesized netlist
``power-off-sim``         pass, synthesized netlist
``power-off-sim-routed``  pass, routed netlist with its switched cells from the DEF, nothing forced
                          beyond the switched domain's outputs
``upf-read``              pass
``upf-layout``            pass, routed DEF
``scan-shift``            pass, 16 chains, 12,247 flops of the routed netlist
``power-ratio``           pass, 14.07% (1.66 mW idle, 11.82 mW workload, TT)
``clock-report``          pass; ``ctl_clk`` mean 1.0 ps before ``core_clk`` at SS, 6.1 ps at FF
``layout-eco-timing``     equal to sign-off, table above
========================  =======================================================================

Before and after
----------------

====================================  =====================  =====================
Figure                                First full pass        Closing run
====================================  =====================  =====================
setup slack, SS (func)                +20.9 ps               +57.7 ps
hold slack, FF (every mode)           +4.6 ps                +5.2 ps
hold slack, SS                        +9.3 ps                +16.4 ps
drop, VDD / VDD_SW / VSS              0.73 / 0.80 / 0.93%    0.73 / 0.80 / 1.12%
total power (sign-off, TT)            24.83 mW               24.76 mW
cells placed (logic)                  60,879                 60,661 (50,853 logic)
SLVT share of the routed netlist      3.4%                   1.1%
cell area                             9,398 um2              9,395 um2
clock skew (sign-off)                 31.9 ps                33.1 ps
ctl_clk against core_clk, SS          +20.8 ps               -1.0 ps
idle-to-full power                    14.10%                 14.07%
UPF layout check, routed              passed by name only    pass, domains from the layout
power-off simulation, routed          stops on 5 nets        pass
scan shift on the signed-off netlist  not run                pass
====================================  =====================  =====================

Not covered
-----------

- Paths through the SRAMs rest on typical-only timing views and are estimates.
- The DRC deck ran on 54 of the die's 266 windows; 40,644 markers in rules that stock blocks also
  break are not judged.
- The record check compares with ``runs/signoff.csv`` only on the next run, since this run wrote it.
