Design review
=============

The plan was reviewed before design work by engineers with no part in it, who worked
concrete cases through it to break it. A second review of the plan added DR-15 to DR-18.
Each row gives the failing case, its severity, the fix now in the specification, and the
testbench run or flow step that covers it. Testbench runs are named by their
``+test=`` plusarg.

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
     - ``adjacent``; the SRAM model returns unknown data on a same-address read and
       write
   * - DR-02
     - Table word 2 holds contexts 8 to 11, which fall into SRAM words 0 and 1, so that
       broadcast cycle needs two writes on one write port (85 of 256 table words).
     - medium
     - States are collected in a 63-bit word register with a lane mask and each word is
       written once complete. The word where an engine joined the broadcast is written
       in two masked parts.
     - ``init_phase`` (slice starts at different broadcast phases)
   * - DR-03
     - A one-cycle core response on the core edge that is aligned with a ``ctl_clk`` edge
       is gone before the next ``ctl_clk`` edge. A control request held for one
       ``ctl_clk`` cycle is seen on two core edges and runs twice.
     - high
     - The core side knows the phase from a ``ctl_clk`` toggle flop. Core-to-control
       signals are held across a ``ctl_clk`` edge or sent as toggles, and each control
       request is acted on once.
     - ``axi_phase`` (accesses at both core phases, back-to-back STATS reads)
   * - DR-04
     - One context bin per cycle with bypass bins in fours reaches 1.5 bins per cycle
       only where bypass bins are at least 44% of the stream.
     - medium
     - The specification defines the residual-heavy stream. The binarizer packs bypass
       bins across element boundaries within a record (sign runs, LEVELS), and a cycle
       model predicts the rate before the RTL.
     - ``workload`` (``engine_bins_per_cycle``, bypass share printed beside it)
   * - DR-05
     - With 34 statistics rows per stream, H.264 macroblock row 34 of stream 0 would
       overwrite row 0 of stream 1.
     - medium
     - A rate-control row is a band of 64 luma lines, and stream s uses statistics words
       64s to 64s + 33.
     - ``rows_2160`` (2,160-line frames on four streams)
   * - DR-06
     - A root gate whose enable flops start unknown passes no edge during a synchronous
       reset, so the coder and ``bs_valid`` keep their power-up values.
     - high
     - The root gate's enable is ORed with the core reset in the gate wrapper, register
       gates give reset priority, and power-up turns the clock on with the domain reset
       held for 16 cycles.
     - four-state reset simulation; ``power``; gate-level runs from random starts
   * - DR-07
     - The isolation flop sits on a scan chain, so in shift mode it clamps the scan
       outputs of the switched chains whenever a 1 passes through it.
     - high
     - The clamp enable is isolation AND NOT ``test_mode``, formed in one kept gate, and
       the ``func_sw_off`` case analysis sits on that gate's output.
     - scan shift simulation through every chain (layout stage)
   * - DR-08
     - A registered ready repeats or drops a word under back-pressure, and an AXI master
       holding BREADY or RREADY high takes a response twice.
     - high
     - ``bs_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive only the load enable of a
       two-entry output buffer. Every other input and every output is registered.
     - ``backpressure``
   * - DR-09
     - A ``core_rst_n`` pulse alone returns the switched domain to isolated while a copy
       in the control domain still shows it powered, so streams 2 and 3 stall unseen.
     - high
     - Power control returns to isolated, held in reset and clock off, and POWER reads
       come from power control itself.
     - ``core_reset``
   * - DR-10
     - A ``ctl_rst_n`` pulse during a pending STATS read lets a stale response complete
       the next read. A one-cycle core reset between two ``ctl_clk`` edges drops a
       request. A control reset alone clears rate settings mid-frame.
     - medium
     - Tags cleared by both resets, SLVERR for core accesses in flight at a core reset,
       resets of at least two core cycles covering a ``ctl_clk`` edge, and settings
       latched at frame start.
     - ``core_reset``, ``ctl_reset`` (with an access in the first cycle after each reset)
   * - DR-11
     - The first sketch stacked a 42 um RAM over a 33.6 um RAM in a 69 um band and took
       42 um of the west edge that the pins need.
     - high
     - Floorplan drawn to scale, RAMs back to back in pairs flush with the core edge, the
       row RAM off the west edge, channels of 5 um and 15 um where pin edges face.
     - placed floorplan, its picture, and the floorplan check in CI
   * - DR-12
     - A 50 um bump array over about 161 x 115 um gives 6 to 12 bumps for three nets, and
       an estimated drop of 2.6 to 5.4% against the 2.4% limit at 1x.
     - high
     - Bump phase with one row through the middle of the region, half of all bumps on
       VSS, feeds over each pad's footprint, straps sized for the drop, and a first
       estimate on the placed grid.
     - drop estimate at placement; sign-off ``ir`` on VDD, VDD_SW and VSS
   * - DR-13
     - The kit's SRAM views charge about 2.3 mW per running clock pin, which sign-off adds
       to ``macro_mw``, so the drop analysis would see 53 to 57 mW of SRAM against 15.2 mW.
     - high
     - A flow script writes run-time copies of the SRAM views without power groups, named
       under ``[[macro]]``.
     - sign-off ``macro_power_mw`` reading 15.2 mW
   * - DR-14
     - The cell ceiling of 98,000 lets a RAM built from flops pass the size check.
     - medium
     - Not changed: synthesis settings alone move the count by half. A RAM built from
       flops is caught by the macros check and by the cell count per unit reported at
       every synthesis against the planned 49,000.
     - cell count per unit in the synthesis record
   * - DR-15
     - With ``se_valid[2]`` held high while the domain is isolated and in reset, releasing
       the reset before the isolation lets engine 2 take the record every cycle while its
       clamped ``se_ready`` shows 0, and the record is coded many times.
     - high
     - Power control holds the domain in reset whenever isolation is on, and power-up
       releases isolation before the reset.
     - ``power`` (``se_valid[2]`` held high through power-up, the record coded once)
   * - DR-16
     - The virtual buffer counts only coder bits. Slice headers, flush, alignment and
       emulation prevention bytes use the channel too, so the real buffer overflows
       while the virtual one stays half full (about 104 frames at 10 Mbit/s, 60 frames/s,
       eight slices of 100 uncounted bits).
     - high
     - At each slice end the engine reports the bits it sent beyond its bins' count, and
       the controller adds them to the stream's buffer at its next row end. The row count
       and its 12-cycle path stay unchanged.
     - ``rows_2160``; ``workload`` (each stream's buffer fullness read back); the model's
       closed-loop buffer test with and without the extra bits
   * - DR-17
     - One init table image cannot serve an H.264 slice and an HEVC slice (or two
       ``cabac_init_idc`` values) at once if records use each standard's own context
       numbers.
     - high
     - A record's context number is a position in the init table. Software gives each
       codec and init type in use its own range of positions and loads all ranges before
       the first slice.
     - ``init_phase`` (H.264 and HEVC ranges in one image, coded at the same time)
   * - DR-18
     - A tag cleared by ``ctl_rst_n`` lets the response of an old STATS read, delayed in
       the core by row-end traffic, complete the first read after the reset.
     - high
     - ``ctl_rst_n`` also cancels any request or response pending on the core side, and
       the AXI ready outputs stay low until that is done.
     - ``ctl_reset`` (a delayed read across a control reset, then a read of another
       address)
