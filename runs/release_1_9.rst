Release 1.9: three mends at the ports, every layout laid out again
==================================================================

Release 1.9 mends three defects of the RTL that show at the block's ports and lays out every layout that takes
the RTL again: both speed grades, the compact derivative and the 128-record derivative. Outline, pins, bumps,
UPF, limits and every timing budget are those of release 1.8. No register, port or feature is added, and ID
still reads 0x4341_0004 (metal revision 0).

The defects
-----------

1. Complexities of one stream held up other streams. The rate controller kept the accepted complexities of all
   streams in one two-entry buffer in arrival order and took only its head, and only while the head's stream
   held no complexity. A second early complexity of one stream at the head blocked every entry behind it, and
   with both entries full ``cx_ready`` fell for every stream. A QP that the interface bounds at 28 cycles after
   an empty engine's ROW_END came hundreds of cycles late, and where one engine codes both streams nothing moved
   again.
2. ``qp_valid`` could be high in the first cycle of a core reset. It came straight from the rate controller's
   result register, which the registered core reset clears one edge after the first reset edge, while
   ``cx_ready``, ``se_ready`` and ``bs_valid`` are masked with that registered reset.
3. A ROW_END on an engine that had coded no slice since its reset was taken and ended stream 0's row, because
   the binarizer let ROW_END through whenever no slice was open and the engine's report stream starts at 0.

The mends
---------

- ``rate_ctrl`` holds a queue of four complexities for each stream, the one waiting for its QP included. The
  port register drains into its stream's queue, one complexity a cycle is taken for a QP, lowest stream first,
  and ``cx_ready`` falls only while the port register holds a complexity of a stream that already has four. The interface
  (Row rate control) states the bound: a stream may have at most four complexities taken whose QPs have not
  yet left. The RTL assertion ``queue_never_overflows`` holds every queue within four entries.
- ``cabac_enc`` masks ``qp_valid`` with the registered core reset, as it masks ``cx_ready``.
- The binarizer keeps a flag, set by SLICE_START and cleared by the engine's reset (core reset, or the
  switched domain's reset for engines 2 and 3), and takes a ROW_END outside a slice only with that flag set.
  Before it, ROW_END is a record error: dropped, with the engine's IRQ bit set. The model does the same.

The RTL mends landed in commit ``6a81eae``, the interface text on the bound in the same commit.

The port testbench
------------------

``make port-rules`` (in CI) builds one port-level testbench, ``tests/port_rules_tb.sv``, with plans written by
``scripts/port_rules.py`` from the model, and runs it three times:

- ``cx_streams``: the input sequence that showed defect 1, with stream 1's row-1 QP bound to 28 cycles after
  the empty engine's ROW_END (A); one engine coding both streams, stream 1's row first (B); and one stream's
  complexities four rows ahead while two other streams send theirs (C). Every complexity offered within the
  bound must be taken in the cycle it is offered, and ``cx_ready`` must not fall while every stream keeps
  within four.
- ``qp_reset``: the core reset placed so that its first sampling edge is the edge at which a QP leaves the
  pipeline, and one edge before and after it; ``qp_valid``, ``se_ready``, ``cx_ready`` and ``bs_valid`` must
  be low from the cycle after the first reset edge, and at power-up.
- ``row_end_first``: a ROW_END on an engine with no slice since its reset, after power-up (engine 1), after a
  core reset (engine 1) and after a switched domain's reset (engine 2), while engine 0 codes stream 0. The
  ROW_END must set the engine's IRQ bit and leave stream 0 untouched, so that engine 0's own ROW_END later
  gets stream 0's row-1 QP within the bound.

``PORT_RULES_ROOT`` names the checkout whose RTL is simulated, so the same testbench and plans were run on the
sources before the mends (commit ``c934cf9``, in a worktree) and on these. Before, all three runs failed::

    ERROR: ... A stream 1 row 1 after engine 1's ROW_END at cycle 7991: QP 105c0 (stream 1 row 1 QP 28 offset 0) came at cycle 8412, 421 cycles after cycle 7991
    ERROR: ... B stream 1 row 1 after engine 0's ROW_END at cycle 16128: QP 105c0 (stream 1 row 1 QP 28 offset 0) came at cycle 19509, 3381 cycles after cycle 16128
    ERROR: ... cycle 26927: cx_ready falls to 0 with every stream within 4 complexities ahead
    ERROR: ... cycle 28928: complexity of stream 0 row 4 not taken in 2000 cycles
    PORT RULES cx_streams FAIL (exit status 1, 10 error lines)
    ERROR: ... power-up reset, cycle 1: qp_valid x se_ready 0000 cx_ready 0 bs_valid 0000
    ERROR: ... core reset from the QP edge +0 (first reset edge 23221), cycle 23222: qp_valid 1 se_ready 0000 cx_ready 0 bs_valid 0000
    PORT RULES qp_reset FAIL (exit status 1, 3 error lines)
    ERROR: ... engine 1 after power-up: after engine 1's ROW_END at cycle 7346: QP 005c0 (stream 0 row 1 QP 28 offset 0) at cycle 7362
    ERROR: ... engine 1 after power-up: after engine 1's ROW_END: IRQ 00000000 at cycle 7755, record error bits [8:4] 00000, expected 00010
    ERROR: ... engine 2 after a domain reset: after engine 2's ROW_END: IRQ 00000000 at cycle 10753, record error bits [8:4] 00000, expected 00100
    PORT RULES row_end_first FAIL (exit status 1, 12 error lines)

After, all three pass. The QPs that the plans wait for come 16 cycles after the ROW_END that releases them
(7 cycles for a row 0), as the model's plans expect::

    NOTE A stream 1 row 1 after engine 1's ROW_END at cycle 7990: QP 105c0 (stream 1 row 1 QP 28 offset 0) at cycle 8006, 16 cycles after cycle 7990
    NOTE B stream 1 row 1 after engine 0's ROW_END at cycle 15742: QP 105c0 (stream 1 row 1 QP 28 offset 0) at cycle 15758, 16 cycles after cycle 15742
    NOTE C stream 0 row 1 after engine 0's ROW_END at cycle 23967: QP 005c0 (stream 0 row 1 QP 28 offset 0) at cycle 23983, 16 cycles after cycle 23967
    PORT RULES cx_streams PASS
    NOTE qp_valid rises at the edge 15 cycles after the ROW_END's acceptance
    PORT RULES qp_reset PASS
    NOTE engine 2 after a domain reset: stream 0 row 1 after engine 0's ROW_END at cycle 9996: QP 005c0 (stream 0 row 1 QP 28 offset 0) at cycle 10012, 16 cycles after cycle 9996
    PORT RULES row_end_first PASS

Both runs were made at commit ``fcf70cc`` (``make port-rules`` and
``make port-rules PORT_RULES_ROOT=<worktree of c934cf9>``).

What the testbench does not hold
--------------------------------

- With the settings that the defects were found with, every QP of these runs is 28, so a QP for the wrong row
  is caught by its row field and its time, not by its value.
- The bound on a row 0's QP after its complexity is the testbench's own (64 cycles); the interface gives none
  beyond the late-complexity bound.
- ``cx_ready`` is watched from the fourth cycle after a reset ends, so the one low cycle after the first edge
  out of reset (interface, Row rate control) is outside what it checks.
- The late-complexity bound of the interface (a QP at most 24 cycles after a complexity that arrives after its
  previous row's bit count) is derived from the pipeline's stages. No run of this testbench sends a complexity
  late, so no run measures that bound.

Two faults found by the first release runs
------------------------------------------

The first ``make signoff`` in a clean checkout (commit ``fcf70cc``) passed the sign-off command on the
850 MHz grade, the 1.0 GHz grade and the compact derivative, and failed the compact derivative's power-off
simulation of the routed netlist: after VDD_SW returned, ``scan_out[8]`` was unknown in the block and 0 in the
isolated twin. That chain ends at engine 3's binarizer register ``chunk[4]``, which has no reset. Both instances
lose their switched state at the start, but while VDD_SW was off the twin's switched cells read the crossing
nets forced to 0 and loaded known values from them, where the block's read them forced unknown. A monitor on
both instances showed the register's output unknown in the block and 0 in the twin from before power-up on. A
domain that returns from power-off starts unknown whatever happened while it was off, so the testbench now
loses the switched state of both instances again when VDD_SW returns (commit ``4938707``). With that the compact
routed netlist passed, and a copy of it with the 52 clamps of engine 2 enabled for good failed the check
(51 error lines: ``bs_last[2]`` unknown, a clamped output not 0 while isolated, the outputs unlike the twin's).
The run was stopped there.

The second (commit ``4938707``) passed the sign-off command on the same three layouts and every own check, and
failed the hand-off read-back of the slow models of all three: the hold of ``cx_data`` was up to 31.2 ps
(850 MHz, ``cx_data[24]``), 26.7 ps (1.0 GHz) and 30.4 ps (compact, ``cx_data[30]``) pessimistic, over the
25 ps allowed. Input port buffers of ``cx_data[31:24]`` stood 56 to 72 um from their pins, as timing-driven
placement pulls them towards the rate controller's port register, and the models lump that port net into the
pin. In the 850 MHz grade, buffers held within 40 um (the 128-record derivative's setting of release 1.8)
left 28.0 ps on ``cx_data[30]`` (port net 6.2 fF) and 26.4 ps on ``cx_data[25]`` (7.3 fF), where a pin with a
0.7 fF port net read 13 ps. Every layout now keeps its input port buffers within 20 um of their pins.

Release run
-----------

``make signoff`` ran once, as one command, in a clean checkout of commit ``d816439`` with ``build/`` linked to an
empty folder. It laid out the four layouts, ran their sign-off, own checks and hand-off views with three grades
side by side and the fourth after, listed the three base layouts' models against release 1.8's, ran the three
top-level trials with their faults tests, read every hand-off folder's cell names, held the derivative's LEF to
the 850 MHz grade's, checked the library of the three blocks, and wrote the sha256 of every layout's routed
netlist, DEF and GDS (``runs/release_1_9.sha256``) and every layout's timing models (``tools/release_1_9``). It
ended with exit 0 after 102 minutes::

    SIGNOFF PASS cabac_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cabac_enc_se128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    HANDOFF NAMES PASS cabac_enc_se128: netlist, supply netlist, LEF, 4 Liberty files, GDS
    HANDOFF LEF SAME PASS cabac_enc_se128: 615 pins and 636 port shapes as in cabac_enc, OBS 287 shapes against 287
    GDS: merged library has 240 cells, top cells cabac_enc cabac_enc_compact cabac_enc_se128
    LIBRARY PASS

- Every own check and every hand-off read-back passed on each of the four layouts, the power-off simulation on
  the synthesized and routed netlists among them, and the hand-off models read no more than 0.05 ps optimistic
  and at most 21.5 ps pessimistic.
- The 850 MHz, 1.0 GHz and compact layouts equal, file for file, the trial layouts built at the same commit
  before the run (routed netlist and DEF sha256), so the layouts repeat with eight threads.
- The three trials routed all 2,448 instance pins with no marker of the router, with the wire lengths of release
  1.8's trials (85,838 um in the full-size tops, 97,507 um in the compact one), since the abstracts' pins did not
  change. OpenROAD's check reported the same 3, 4 and 3 markers, which stand in ``signoff/pending``, and each
  faults test failed the check on every faulty input.
- The library check found 202 cells in two or more blocks, all equal, and 5, 18 and 12 cells of one block only.
- After the run, layouts rebuilt at the same commit in another folder held to the run's files:
  ``make base-unchanged`` 9 of 9 OK for the 850 MHz, 1.0 GHz and compact layouts, and ``make handoff-compare``
  0 arcs moved in the 850 MHz and compact models against ``tools/release_1_9``.

Models against release 1.8
--------------------------

``make handoff-changes`` listed each base layout's four models against release 1.8's with no bound
(``build/handoff/changes_1_3.txt`` and the 1.0 GHz and compact tables). No pin was in one model alone and no cell
name changed. Most arcs moved, since every layout is new:

==========  ===================================  =============================================================
Layout      Arcs moved (func slow, of 6,364)     Largest change
==========  ===================================  =============================================================
850 MHz     5,398, and 926 with new tables       ``cx_data[30]`` setup constraint, up to 255.7 ps at SS
1.0 GHz     6,072, and 252 with new tables       ``cx_data[30]`` setup constraint, up to 168.3 ps at SS
compact     5,917, and 431 with new tables       ``cx_data[30]`` setup constraint, up to 259.7 ps at SS
==========  ===================================  =============================================================

At FF the largest changes are output transitions (``se_ready[2]`` 145.5 ps in the 850 MHz grade, ``qp_data[16]``
147.9 ps in the 1.0 GHz grade, ``qp_data[8]`` 197.0 ps in the compact derivative). Every port still meets its
budget in sign-off, and every model reads back against the layout's own flat timing within the bounds.

Figures
-------

The release notes (Release 1.9, Figures of release 1.9) give every layout's figures from this run; the README
the targets beside them. The sign-off report gives setup, hold, area, power, SRAM power, drop and skew, and the
own checks the rest. Against release 1.8 the 850 MHz grade's setup rose from +54.8 to +64.8 ps and its cell area
from 9,342.5 to 9,437.2 um2 (the complexity queues and the layout), and its ``ctl_clk`` tree now arrives 3.8 ps
after ``core_clk`` at SS where it arrived 13.1 ps before.

Not run, and open
-----------------

- Revision 1 is not made on release 1.9's layout: its gate list binds net names of the 850 MHz layout of
  releases 1.3 to 1.8. Its targets, patches and scripts stay in the tree and build it at commit ``a4db0ea``;
  release 1.2's RC_ROWS ECO builds at ``c6bc3a2``. Neither runs in ``make signoff`` or CI.
- ID reads 0x4341_0004 in every layout, as in every base-layer layout since release 1.0, so software cannot tell
  release 1.9 from an earlier release by ID.
- The limits of the testbench listed above, and the trials' merged GDS, the OpenROAD markers of the trials and
  the other carried items (README, What is open).
