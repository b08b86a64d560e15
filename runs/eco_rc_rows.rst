RC_ROWS clamp for release 1.2
=============================

Release 1.2 makes a write to RC_ROWS store Clip3(2, 34, v), with v the field's six bits, and
it is made as a metal-only ECO on the routed layout of release 1.1. The RTL, the model and the
bench stay frozen, so the change lives as three patches in ``eco/``. ``make eco-sources``
applies them to a copy in ``build/eco/src`` with its own ``design.json``, and
``signoff/cabac_enc_rc_rows.toml`` judges that copy with the ECO's layout. The sign-off figures below
come from ``make signoff`` in a clean checkout of commit ``c6bc3a2`` with ``build/`` linked to an
empty folder: it rebuilt release 1.1, signed it off, applied the ECO, signed that off, ran every own
check on the ECO's database and built and read back the hand-off views of both, and exited 0 after
55 minutes.

Release 1.1 today
-----------------

We ran ``make rc-rows-unit``, whose testbench (``tests/rc_rows_tb.sv``) holds the register file
and the rate controller alone. Every stream's RC_ROWS is written with all 64 field values, and
the four streams then code frames with rows of T bits and equal complexity, so a QP of 28 means
"no frame completed yet" and each completed frame adds 8. On the frozen RTL under the 1.1 rule:

- Every value from 0 to 63 is stored as written and read back, on every stream, and reaches
  the controller unchanged. Bits above [5:0] are ignored.
- No complexity went without a QP, so the controller never stalled.
- 0, 35 and 63 with two-row frames: 28 for every row of three frames. No frame completes.
- 1 with two-row frames: 28, x, then 36, x and 44, x. Row 0 completes a frame each time, and
  row 1 takes an entry that no frame has written (unknown in the simulator).
- 1 with one-row frames, 35 and 63 with frames of 35 and 63 rows, and 0 with 64-row frames:
  28 in the first frame and 36 in the second, as with a supported count.

The ERLANGEN-CABAC interface (Row rate control, Row counts outside 2 to 34) now states this for 1.1
and the clamp for 1.2.

The change
----------

``eco/rc_rows_clamp_rtl.patch`` adds one net, ``rows_clamped[5:0]`` in ``u_axi_regs``, from
``access_data_q[5:0]``, and feeds it to the data input of ``rows_q[0..3]`` in place of
``access_data_q[5:0]``. ``access_data_q`` also feeds the other settings, IRQ, IRQ_EN, the held
init word and the core request, and those branches must keep the raw bits. The reset value
(34) and the read path are unchanged.

With v = ``access_data_q[5:0]``, the clamp reduces to the logic below (checked against Clip3
for all 64 values):

======== ===================================== ============================
Output   Logic                                 Register bits fed
======== ===================================== ============================
c5       v5                                    none (``rows_q[s][5]`` keeps
                                               its data input)
c4..c2   v4..v2 AND NOT v5                     ``rows_q[0..3][4:2]``
c1       v1 OR XNOR(v5, v4 OR v3 OR v2)        ``rows_q[0..3][1]``
c0       v0 AND XOR(v5, v4 OR v3 OR v2 OR v1)  ``rows_q[0..3][0]``
======== ===================================== ============================

That is ten cells of the library's common kinds, four levels deep, on ``ctl_clk``. It moves 20
data pins, bits 4 to 0 of the four streams.

``eco/rc_rows_clamp_model.patch`` makes ``RateController.write_settings`` store the clamped
count and adds three model tests. ``eco/rc_rows_clamp_bench.patch`` adds the bench's
``rc_rows`` test and case. The test writes 0, 1, 2, 34, 35 and 63 to all four streams, four
writes before four reads, and expects the model's read-back from ``rows.hex``. It then writes
63, 35, 48 and 36, reads 34 back and codes two 34-row frames of each stream against the model.
The case has the records and expected words, QPs and statistics of ``rows_2160``
(``make eco-sources`` compares them), so ``rc_rows`` takes that run's place within the bench's
limit of twelve runs. A ``+cases=`` argument points the bench at the copy's cases.

Results
-------

================================================ ====================== ==========================
Run                                              Patched copy           Frozen RTL
================================================ ====================== ==========================
sign-off lock, design, bench                     PASS (16 of 16 bench   fails only ``rc_rows``
(``make eco-function``, ``-D source=`` for the   items)                 (15 of 16), 287 errors
frozen RTL with the model and bench patches)
unit testbench, 1.1 rule                         FAIL, 347 errors       PASS
unit testbench, 1.2 rule                         PASS                   FAIL, 347 errors (124 of
                                                                        256 read-backs)
model tests (``make eco-model``)                 26 passed              the 3 new ones fail
sign-off lock, design, bench of                  --                     PASS (16 of 16), before
``signoff/cabac_enc.toml``                                              and after the change
================================================ ====================== ==========================

On the frozen RTL, the ``rc_rows`` run reads the values back as written, for example::

    ERROR cycle 6687 (7863.912 ns): read of RC_ROWS of stream 3 written 63 (0088): data 0000003f, expected 00000022 (mask ffffffff)
    ERROR cycle 10858 (12768.273 ns): stream 2 result 34 of part -: got row 0 qp 29 offset 0 (201d0), expected row 0 qp 30 offset 1 (201e1)

The second line is the second frame of a stream with R = 48, which has not completed at row 33.
The other eleven runs on the copy give the same figures as on the frozen RTL (1.62 bins per
cycle, 32,454 cycles in the workload run). ``make ci-eco`` passed in a clean clone in 38 s,
where the lock was not applicable because the clone had no locked files beside it.

The ECO's configuration includes the locked ``signoff/cabac_enc.limits.toml`` (the run reports
the block's kind and kit from it). Its lock check has one item where the main configuration's has
two, because the lock ties a locked limits file to the configuration of the same name only. It
compares the locked file with the project's copy, but does not check that this configuration
includes it. A ``name`` of ``cabac_enc-rc_rows`` did not change that.

Metal-only change
-----------------

The clamp is mapped by hand onto the spare kinds in ``eco/rc_rows_clamp_gates.v``: 14 gates
(four NOR2, three NAND2, four inverters, two XOR2 and an AO22 used as an AND2 with its other pair
left on the tie). In the routed netlist each bit of ``rows_q[s][4:0]`` takes the written bit through
a leg that is shared by the four streams and by the other settings of the same bit:
``AND2(access_data_q[k], reset term)`` for bits 0, 2, 3 and 4, and ``access_data_q[1]`` itself for
bit 1, whose reset sets it through another input. The patch therefore takes each leg as an input and
replaces it at the 20 data gates of ``rows_q`` only (``l0_new`` = ``l0`` AND ``y``, and so on).
``scripts/eco_patch.py`` checks the gates against Clip3(2, 34) for all 64 values with the reset term
both ways, binds the ports by role in the routed netlist (it refuses a leg of another form) and takes
free spares of each kind from the clusters nearest the 20 gates. It failed, as it should, on a copy of
the patch with ``qn5`` swapped for ``v5`` in one gate (``value 4 reset term 1: l2_new is 0, not 1``).

Spares used (clusters 38 at x 145 um, y 99.6 um and 46 at x 147 um, y 119.3 um, both on VDD; the
20 data gates stand at y 103 to 110 um):

=========  ==========  ===================  ===========================================
Gate       Cell        Spare                Function
=========  ==========  ===================  ===========================================
u_t43      NOR2x1      spare38_nor2_1       NOT (v4 OR v3)
u_o432     NAND2x1     spare38_nand2_1      v4 OR v3 OR v2
u_z        NOR2x1      spare38_nor2_2       NOT (v4 OR v3 OR v2 OR v1)
u_y        XOR2x1      spare38_xor2_1       v5 XOR (v4 OR v3 OR v2 OR v1)
u_l0n      NAND2x1     spare38_nand2_2      bit 0
u_l0       INVx2       spare38_inv_1        bit 0, to the four ``rows_q[s][0]``
u_x        XOR2x1      spare46_xor2_1       v5 XNOR (v4 OR v3 OR v2)
u_c1n      NOR2x1      spare46_nor2_1       bit 1
u_l1       INVx1       spare38_inv_2        bit 1, to the four ``rows_q[s][1]``
u_l2n      NAND2x1     spare46_nand2_1      bit 2
u_l2       INVx1       spare38_inv_3        bit 2, to the four ``rows_q[s][2]``
u_l3i      INVx1       spare46_inv_1        bit 3
u_l3       NOR2x1      spare46_nor2_2       bit 3, to the four ``rows_q[s][3]``
u_l4       AO22x1      spare38_ao22_1       bit 4, to the four ``rows_q[s][4]``
=========  ==========  ===================  ===========================================

``flow/eco_metal.tcl`` makes the edits on the routed release 1.1 database in the router, in the flow
variant ``rc_rows``: it lifts the dont_touch marks of each spare and tie net for its reconnection
and sets them again, holds every other signal net under dont_touch for the route, gives the changed
nets the layers M2 to M4, takes the wires off the nets that lost a pin and routes. It stops if any
instance was added, removed, resized, moved or turned. The spare check then counts 705 spare and
tie cells, 15 fewer: the 14 gates and the tie cell of cluster 38, which still holds the AO22's
unused pair.

Of the 26 nets whose pins changed, 14 are new and 12 gained or lost pins. Every one is routed on M2
to M4, with pin access on M1 and vias V1 to V3, and no other net moved::

    $ python3 scripts/eco_wiring.py .../base/6_final.def .../rc_rows/6_final.def
    # 14 new, 0 removed, 12 reconnected, 0 rerouted

Seven of the reconnected nets had wires on M5 or M6 before (bits 1, 3, 4 and 5 of ``access_data_q``
at its inverters, and the legs of bits 2 to 4), and the route took those wires away with the rest of
each net, so M5, V4, M6 and V5 lost shapes. The router reroutes a net whole once its layer range
lies below its wires, and a net that only gained pins but kept its wires got new branches on M5 to
M7 in a try without the range. So V6 and everything above are unchanged, and M5 and M6 changed only
by removal. Two earlier tries are recorded in the tools notes (Tools, Metal-only ECO): a top routing
layer of M4 for the whole route left 197 port pins on M5 and M7 without access, and a route without
dont_touch on the other nets rerouted one of them.

Sign-off of the ECO's configuration (``signoff/cabac_enc_rc_rows.toml``, the patched copy as its
design, the synthesized patched RTL for equivalence, the release 1.1 DEF as the [frozen] start):

::

    SIGNOFF PASS cabac_enc_rc_rows: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    frozen: ports, pins, pin_order, outline, placement, base_layers, clock_tree: 0 changes
    frozen: layer V6, M7, V7, M8, V8, M9, V9: 0 changes
    goals:  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
            nets_rerouted 26 (at most 26)

Equivalence (the routed ECO netlist against the synthesized patched RTL, 50,961 cells), the RTL
check, gate-level simulation of the patched bench and every timing, layout and deck check passed in
all three modes. Setup (+73.5 ps at SS) and hold (+12.2 ps at FF, +28.6 ps at SS) are those of
release 1.1, because no worst path passes the change; drop is unchanged to the reported digit.

Timing into the changed registers, func, from ``make eco-path-timing``:

Worst slack over the four streams, in ps. The worst setup path into each of these registers
starts at ``ctl_rst_n``, whose reset term now passes a spare NAND2 and inverter (or the AO22) on its
way in, so bits 0, 2, 3 and 4 lost 37 to 75 ps of their 1.3 ns of slack. Hold moved by under 1 ps.

=============  =============  =============  ============  ============
Bit of rows_q  Setup SS, 1.1  Setup SS, 1.2  Hold FF, 1.1  Hold FF, 1.2
=============  =============  =============  ============  ============
0              1364.8         1316.9         41.3          41.3
1              1479.7         1480.8         40.3          40.4
2              1365.5         1291.0         43.0          43.0
3              1364.7         1327.2         42.2          42.5
4              1362.6         1321.4         42.2          42.3
5              1409.0         1409.4         36.8          37.6
=============  =============  =============  ============  ============

Sign-off figures of the ECO layout
----------------------------------

Release 1.2's sign-off ran the ECO configuration ``cabac_enc_rc_rows`` (commit ``c6bc3a2``), which recorded these
figures in the sign-off record under that name. Main no longer runs that configuration, so the rows were moved
here at release 1.4.

===========================  ============
figure                       value
===========================  ============
bench_bypass_share_pct       54.9
bench_cycles                 32454
bench_engine_bins_per_cycle  1.62
bench_idle_end_ns            15844.2
bench_idle_start_ns          12904.2
bench_workload_end_ns        37406.8
bench_workload_start_ns      7903.31
cell_area_um2                10008.2
core_area_um2                22606.8
die_area_um2                 24336.1
excepted_endpoints           0
exceptions                   7
hold_slack_ns                0.012213
period_ns                    1.176
power_mw                     25.1124
setup_slack_ns               0.073538
synth_cells                  50961
timed_endpoints              78837
wire_length_um               333978
===========================  ============

Not run
-------

- The unit testbench runs in the simulator only, and the sign-off bench in Verilator only.
- The clamp's frames of two rows with 0 and 1 written are coded in the unit testbench only.
  The full bench codes the clamp to 34 and checks the clamp to 2 by read-back, and set_rows is
  the register's output itself.
- The copy's ``flow/`` and ``constraints/`` are copied for ``design.json`` only. The flow is not
  meant to run there.
