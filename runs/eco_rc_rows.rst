RC_ROWS clamp for release 1.2
=============================

Release 1.2 makes a write to RC_ROWS store Clip3(2, 34, v), with v the field's six bits, and
it is made as a metal-only ECO on the routed layout of release 1.0. The RTL, the model and the
bench stay frozen, so the change lives as three patches in ``eco/``. ``make eco-sources``
applies them to a copy in ``build/eco/src`` with its own ``design.json``, and
``signoff/cabac_enc_rc_rows.toml`` judges that copy.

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

That is ten cells (one inverter, four AND2, one OR3, two OR2, one XOR2 and one XNOR2), four
levels deep, on ``ctl_clk``. It moves 20 data pins, bits 4 to 0 of the four streams. In the
netlist each of these bits sits behind the write-enable and reset logic of its register, so
the cut is at the ``access_data_q`` leg of that logic. We read no netlist for this, and no
synthesis or layout was run.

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

Not run
-------

- Coverage, mutants, gatesim and every logic, layout and timing check on the copy. The
  layout part of the configuration ([files], [frozen], modes and goals) is still to come.
- The unit testbench runs in the simulator only, and the sign-off bench in Verilator only.
- The clamp's frames of two rows with 0 and 1 written are coded in the unit testbench only.
  The full bench codes the clamp to 34 and checks the clamp to 2 by read-back, and set_rows is
  the register's output itself.
- Spare cells. Nothing in the flow places them, so the metal-only ECO needs cells that the
  routed layout may not have.
- The copy's ``flow/`` and ``constraints/`` are copied for ``design.json`` only. The flow is not
  meant to run there.
