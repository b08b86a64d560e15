Design review
=============

The items below are failing cases worked through the design, each with its severity and the fix
that the specification now carries. The last column names what catches the case in the sign-off
run: a testbench run by its ``+test=`` plusarg, a model test or a flow check. Sign-off repeats
every testbench run on the synthesized and the routed netlist, and the RTL's own assertions stop a
run that breaks them. A row that nothing in the sign-off run would catch says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Three greater-than-one flags use three contexts of one SRAM word. The read of that
       word lands in the cycle where the previous bin's masked write commits, and the
       SRAM returns unknown data. Forwarding by context index misses it.
     - high
     - Forwarding by SRAM word: the merged words of the two writes in flight are kept,
       their word addresses are compared one stage early and only a registered select
       enters the coder.
     - ``adjacent``: bins of one SRAM word follow each other back to back, the SRAM model
       returns unknown data on a same-address read and write, and every coded word is compared
       with the model. The context store's assertions also stop the run on an unforwarded read
       or an unknown state.
   * - DR-02
     - Table word 2 holds contexts 8 to 11, which fall into SRAM words 0 and 1, so that
       broadcast cycle needs two writes on one write port (85 of 256 table words).
     - medium
     - States are collected in a 63-bit word register with a lane mask and each word is
       written once complete. The word where an engine joined the broadcast is written
       in two masked parts.
     - ``init_phase`` (slice starts staggered by 0, 3, 7 and 12 cycles): slices start while the
       broadcast runs, the first CTU of each slice codes flags on context positions 0 to 62, which
       include the SRAM words where the engines joined (words 0, 2 and 4), and every coded word is
       compared with the model. A build that wrote the joining word unmasked failed it (40 word
       errors). ``power``, ``backpressure`` and ``ctl_reset`` also start slices during the
       broadcast.
   * - DR-03
     - A one-cycle core response on the core edge that is aligned with a ``ctl_clk`` edge
       is gone before the next ``ctl_clk`` edge. A control request held for one
       ``ctl_clk`` cycle is seen on two core edges and runs twice.
     - high
     - The core side knows the phase from a ``ctl_clk`` toggle flop. Core-to-control
       signals are held across a ``ctl_clk`` edge or sent as toggles, and each control
       request is acted on once.
     - ``axi_phase``: accesses launched just before and just after a ``ctl_clk`` edge and
       16 back-to-back STATS reads, each response and its data compared. A lost response stops
       the run at the watchdog, and a response with no access outstanding is an error.  ``mixed``:
       record errors on engines 0 and 1 in consecutive core cycles, in both ``ctl_clk`` phases,
       must both show in IRQ (0x30). A build that dropped the hold of interrupt events failed it
       (IRQ 0x10 and 0x20).
   * - DR-04
     - One context bin per cycle with bypass bins in fours reaches 1.5 bins per cycle
       only where bypass bins are at least 44% of the stream.
     - medium
     - The specification defines the residual-heavy stream. The binarizer packs bypass
       bins across element boundaries within a record (sign runs, LEVELS), and a cycle
       model predicts the rate before the RTL.
     - ``workload``: the run fails if the lowest engine codes under 1.5 bins per cycle, and
       the bypass share is printed beside it. The model test
       ``test_workload_meets_the_specified_rate`` holds the cycle model of the same stream to
       1.5.
   * - DR-05
     - With 34 statistics rows per stream, H.264 macroblock row 34 of stream 0 would
       overwrite row 0 of stream 1.
     - medium
     - A rate-control row is a band of 64 luma lines, and stream s uses statistics words
       64s to 64s + 33.
     - ``rows_2160``: four streams of two 34-row frames, with every QP and all 136 statistics
       words (64s to 64s + 33) compared with the model.
   * - DR-06
     - A root gate whose enable flops start unknown passes no edge during a synchronous
       reset, so the coder and ``bs_valid`` keep their power-up values.
     - high
     - The root gate's enable is ORed with the core reset in the gate wrapper, register
       gates give reset priority, and power-up turns the clock on with the domain reset
       held for 16 cycles.
     - ``make reset-xcheck``: two-cycle resets from an all-unknown start on the RTL and the
       synthesized netlist, whose flops load unknown on an unknown clock edge, and no control
       output may stay unknown. Sign-off's gate-level runs repeat every testbench run from three
       random starts and from all ones. The RTL runs cannot show this case, because an unknown
       gated clock still clocks an RTL flop.
   * - DR-07
     - The isolation flop sits on a scan chain, so in shift mode it clamps the scan
       outputs of the switched chains whenever a 1 passes through it.
     - high
     - The clamp enable is isolation AND NOT ``test_mode``, formed in one kept gate, and
       the ``func_sw_off`` case analysis sits on that gate's output.
     - ``make scan-shift``: a random pattern is shifted with ``test_mode`` high through all 16
       chains of the layout's netlist, isolation flop included, and every bit that leaves a
       chain is compared.
   * - DR-08
     - A registered ready repeats or drops a word under back-pressure, and an AXI master
       holding BREADY or RREADY high takes a response twice.
     - high
     - ``bs_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive only the load enable of a
       two-entry output buffer. Every other input and every output is registered.
     - ``backpressure``: random ``bs_ready``, BREADY and RREADY patterns. A stalled word or
       response that changes or drops is an error, every word is compared with the model, and a
       response with no access outstanding is an error.
   * - DR-09
     - A ``core_rst_n`` pulse alone returns the switched domain to isolated while a copy
       in the control domain still shows it powered, so streams 2 and 3 stall unseen.
     - high
     - Power control returns to isolated, held in reset and clock off, and POWER reads
       come from power control itself.
     - ``core_reset``: ``core_rst_n`` in the middle of slices on engines 2 and 3. A POWER
       read in the first cycle after the reset must return 3 and ENGINES the held bits, and
       engines 2 and 3 must keep ``se_ready`` and ``bs_valid`` low, their outputs clamped and
       their records untaken until power-up.
   * - DR-10
     - A ``ctl_rst_n`` pulse during a pending STATS read lets a stale response complete
       the next read. A one-cycle core reset between two ``ctl_clk`` edges drops a
       request. A control reset alone clears rate settings mid-frame.
     - medium
     - Tags cleared by both resets, SLVERR for core accesses in flight at a core reset,
       resets of at least two core cycles covering a ``ctl_clk`` edge, and settings
       latched at frame start.
     - ``core_reset``: during the reset an ENGINES read and a POWER write must answer SLVERR
       and an ID read OKAY. ``ctl_reset``: a control reset clears the settings mid-frame and
       every QP is compared with the model. Both check a POWER read in the first cycle after each
       reset. The stale response is covered as DR-18. The two-cycle reset rule binds the system
       and is not checked.
   * - DR-11
     - The first sketch stacked a 42 um RAM over a 33.6 um RAM in a 69 um band and took
       42 um of the west edge that the pins need.
     - high
     - Floorplan drawn to scale, RAMs back to back in pairs flush with the core edge, the
       row RAM off the west edge, channels of 5 um and 15 um where pin edges face.
     - ``make layout-check``, run by ``make signoff`` after sign-off and in CI: the placed DEF
       is held to the RAM positions, the pairs, the core edges and the 5 um and 15 um channels
       (94 items). Sign-off itself checks only that macros lie inside the die, on grid and apart.
   * - DR-12
     - A 50 um bump array over about 161 x 115 um gives 6 to 12 bumps for three nets, and
       an estimated drop of 2.6 to 5.4% against the 2.4% limit at 1x.
     - high
     - Bump phase with one row through the middle of the region, half of all bumps on
       VSS, feeds over each pad's footprint, straps sized for the drop, and a first
       estimate on the placed grid.
     - Sign-off ``ir``: static drop on VDD, VDD_SW and VSS against the 2.4% limit, fed at
       the bump pads.
   * - DR-13
     - The kit's SRAM views charge about 2.3 mW per running clock pin, which sign-off adds
       to ``macro_mw``, so the drop analysis would see 53 to 57 mW of SRAM against 15.2 mW.
     - high
     - A flow script writes run-time copies of the SRAM views without power groups, named
       under ``[[macro]]``.
     - Partly covered. ``make sram-views`` fails if any power data is left in a copy, and
       sign-off reads only the copies. Sign-off reports ``macro_power_mw`` but holds it to no
       limit.
   * - DR-14
     - The cell ceiling of 98,000 lets a RAM built from flops pass the size check.
     - medium
     - Not changed: synthesis settings alone move the count by half. A RAM built from
       flops is caught by the macros check and by the cell count per unit reported at
       every synthesis against the planned 49,000.
     - Not covered yet. Synthesis prints the cells of each unit against the planned 49,000,
       but no check fails on that count, and a RAM built from flops would pass sign-off's size
       check.
   * - DR-15
     - With ``se_valid[2]`` held high while the domain is isolated and in reset, releasing
       the reset before the isolation lets engine 2 take the record every cycle while its
       clamped ``se_ready`` shows 0, and the record is coded many times.
     - high
     - Power control holds the domain in reset whenever isolation is on, and power-up
       releases isolation before the reset.
     - ``power``: the first power-up writes POWER = 0x5 (isolation on, reset released) for 100
       cycles while engine 2 holds its SLICE_START on ``se_valid[2]``. ``se_ready[2]`` must stay
       low and ENGINES must show the domain held, and after isolation is released the engine may
       initialize only once (never 512 or more cycles after its SLICE_START). A build whose
       domain reset followed only the POWER reset bit failed it. The bound rests on the
       broadcast's one word per cycle, not on a latency the specification states.
   * - DR-16
     - The virtual buffer counts only coder bits. Slice headers, flush, alignment and
       emulation prevention bytes use the channel too, so the real buffer overflows
       while the virtual one stays half full (about 104 frames at 10 Mbit/s, 60 frames/s,
       eight slices of 100 uncounted bits).
     - high
     - At each slice end the engine reports the bits it sent beyond its bins' count, and
       the controller adds them to the stream's buffer at its next row end. The row count
       and its 12-cycle path stay unchanged.
     - ``workload``: each stream's buffer level (RC_STATUS) and overflow bits at the end are
       compared with values worked out from the case files, extra bits included. ``rows_2160``
       and ``row_ends`` compare every QP with the model. The model tests
       ``test_rate_control_keeps_the_channel_buffer_within_a_frame``,
       ``test_rate_control_without_extra_bits_drifts`` and ``test_row_bits_and_extra_bits``
       cover the closed loop and the count of extra bits.
   * - DR-17
     - One init table image cannot serve an H.264 slice and an HEVC slice (or two
       ``cabac_init_idc`` values) at once if records use each standard's own context
       numbers.
     - high
     - A record's context number is a position in the init table. Software gives each
       codec and init type in use its own range of positions and loads all ranges before
       the first slice.
     - ``init_phase``: H.264 slices on engines 0 and 3 and HEVC slices of both init types on
       engines 1 and 2 are coded at the same time from one table image, and every coded word is
       compared with the model.
   * - DR-18
     - A tag cleared by ``ctl_rst_n`` lets the response of an old STATS read, delayed in
       the core by row-end traffic, complete the first read after the reset.
     - high
     - ``ctl_rst_n`` also cancels any request or response pending on the core side, and
       the AXI ready outputs stay low until that is done.
     - ``ctl_reset``: ``ctl_rst_n`` is asserted after the ``ctl_clk`` edge that passes STATS read
       A to the core side, while row-end writes hold A there, and read B of POWER must return its
       own data. A build with both parts of the fix removed failed it. With only one part removed
       the run passes on the testbench's checks and is stopped by the RTL assertions
       ``a_reply_once`` and ``a_no_stray_response``, which a gate-level run does not have, so that
       case is covered on the RTL only.
   * - DR-19
     - A depth parameter that picks the FIFO's SRAM wrapper needs a conditional generate
       block, which adds a level to every name below it even at the default of 64. Every
       cell and net under the wrapper is then renamed in both grades, the compact derivative
       and revision 1, and their layouts no longer rebuild to the released files. Overriding
       a parameter also keeps the top's name, so two different cells named ``cabac_enc``
       would reach a chip library.
     - high
     - ``SE_DEPTH`` sets the pointer widths only. The wrapper is chosen by the design file's
       list of sources, with the same module, instance and port names, and the derivative's
       hand-off views carry the cell name ``cabac_enc_se128``.
     - ``make base-unchanged`` in ``make signoff``: in release 1.8 the three base layouts'
       routed netlist, DEF and GDS against release 1.6's sha256 and revision 1's against its
       build at release 1.7's sources; from release 1.9 every layout's against release 1.9's. ``make GRADE=se128 handoff-names`` reads the cell name in the
       derivative's netlists, LEF, Liberty models and GDS, and ``make gds-library`` checks the
       three blocks' views as one library.
   * - DR-20
     - The north FIFO macros were placed by figures in the frame of a 161 x 115 um sketch
       (F0 and F1 at y = 81.4 to 115.0 um), while the frozen core is 127.17 um high. A
       script or table built from them leaves F0 and F1 12.17 um below the north edge and out
       of line with C0 and C1.
     - medium
     - Positions are given in the frozen core: F0 and F1 at y = 93.57 to 127.17 um, F3 and
       F2 at y = 0 to 33.6 um. The placement script puts every macro flush with its edge by
       its own height.
     - ``make GRADE=se128 layout-check`` (in CI and sign-off): every macro flush with its
       edge, each pair level, each FIFO level with its engine's context RAM, the 5 um and
       15 um channels, the 5 um keep-out at the domain boundary, pin sides and scan chains.
