ERLANGEN-CABAC interface
========================

``cabac_enc`` codes syntax-element records from mode decision into emulation-prevented
H.264 or HEVC slice data. Each of the ``NUM_ENGINES`` slice engines (4, range 3 to 5)
takes one record stream on the west edge and delivers one byte stream as 32-bit words on
the east edge. A row rate controller turns per-row complexity into a QP for the next row.
Software reaches registers, the context init table and the row statistics over AXI4-Lite.

Everything that a testbench can see at the ports is defined here. Where two requests can
meet on one address or resource, the outcome is given, or the order is stated to be free.

Clocks and resets
-----------------

============== ======== ===================================================================
Port           Period   Notes
============== ======== ===================================================================
``core_clk``   1176 ps  engines, rate controller, SRAMs, init table, power control
``ctl_clk``    2352 ps  AXI4-Lite and register file; synchronous divide-by-two of the
                        same source, rising edges aligned with every other ``core_clk``
                        rising edge
``core_rst_n`` --       synchronous, active low, sampled on ``core_clk``
``ctl_rst_n``  --       synchronous, active low, sampled on ``ctl_clk``
============== ======== ===================================================================

Each reset must be held for at least two ``core_clk`` cycles and must cover a rising
``ctl_clk`` edge. While a domain is in reset no port of that domain accepts a transfer:
``se_ready``, ``cx_ready``, ``bs_valid`` and ``qp_valid`` are low from the first
``core_clk`` edge that samples ``core_rst_n`` low until the reset ends, and
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low during ``ctl_rst_n``.

Ports
-----

N is ``NUM_ENGINES``. Engine e uses bit e of each per-engine vector, bits
``[64e+63:64e]`` of ``se_data``, ``[32e+31:32e]`` of ``bs_data`` and ``[2e+1:2e]`` of
``bs_bytes``.

Core clock domain
~~~~~~~~~~~~~~~~~

============ ===== ====== ========================================================
Port         Dir   Width  Function
============ ===== ====== ========================================================
se_valid     in    N      record valid
se_ready     out   N      record ready (registered)
se_data      in    64N    syntax-element record
cx_valid     in    1      row complexity valid
cx_ready     out   1      row complexity ready (registered)
cx_data      in    32     row complexity record
qp_valid     out   1      row QP valid, one cycle per result, no back-pressure
qp_data      out   18     row QP result
bs_valid     out   N      bitstream word valid
bs_ready     in    N      bitstream word ready
bs_data      out   32N    bitstream word, first byte in bits [31:24]
bs_last      out   N      last word of a slice
bs_bytes     out   2N     valid bytes in the word minus one
============ ===== ====== ========================================================

All transfers on ``se_*``, ``cx_*`` and ``bs_*`` follow valid/ready rules: a transfer
happens in a cycle where both are high, valid must stay high with stable data until the
transfer, and valid never waits for ready. Inputs and outputs are registered at the
block's edge. ``bs_ready`` is the one input that acts in the cycle it is seen, so a
word is never sent twice or dropped under back-pressure.

Records taken under back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When an engine's ``bs_ready`` stays low, the engine keeps taking records until its output
buffer is full and the records behind it fill its input path. The input path holds
SE_DEPTH + 4 records: two in the skid buffer behind the port register, SE_DEPTH in the SE
FIFO and two in the read prefetch. ``se_ready`` is registered and falls while the skid
buffer still has two free entries, so no record offered while it is high is lost.

=========================== ============== ==================
Item                        ``cabac_enc``  ``cabac_enc_se128``
=========================== ============== ==================
SE_DEPTH                    64             128
records in the input path   68             132
=========================== ============== ==================

The binarizer and the back end take records too, until the bits that they have coded fill
the output FIFO and buffer. How many depends on the bits that the records produce (83 to
204 records in the capacity test), and is the same at both depths for the same records. For
the same records, the 128-record derivative therefore takes exactly 64
records more than ``cabac_enc`` before ``se_ready`` falls. The capacity test stalls engine 0
three times and reads 151, 272 and 249 records at 64 and 215, 336 and 313 at 128. No
register or status field shows the depth.

Control clock domain
~~~~~~~~~~~~~~~~~~~~

AXI4-Lite slave with a 13-bit byte address (8 KB) and 32-bit data: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``, and the
level interrupt ``irq``. There is no ``prot`` input. The block accepts one access at a
time. The next access is accepted once the response of the last one is presented on
``s_axi_bvalid`` or ``s_axi_rvalid``, while that response may still wait for the master,
and each channel answers in the order of acceptance. When a read and a write are both
waiting, the one that was not served last goes first. ``s_axi_wstrb`` is ignored: every write writes all 32 bits. The two low address
bits are ignored.

Test
~~~~

``scan_en`` and ``test_mode`` are held low in functional modes. ``scan_in[15:0]`` and
``scan_out[15:0]`` carry the 16 scan chains; ``scan_out`` is driven low until the
chains are stitched.

Syntax-element records
----------------------

A record is 64 bits. Bits [63:60] give the kind. Fields not listed are zero; the engine
ignores them. Values are unsigned unless stated.

====== ============ ===============================================================
Kind   Name         Function
====== ============ ===============================================================
0x1    SLICE_START  start a slice, initialize contexts and the coder
0x2    CTU_START    start a CTU (or H.264 macroblock pair of rows) in a row
0x3    RAW          write up to 32 bits directly, before the first bin of a slice
0x4    SE           one syntax element, binarized by the engine
0x5    LEVELS       up to three HEVC remaining absolute levels of one sub-block
0x6    ROW_END      end of a rate-control row, reports the row's bit count
0x7    SLICE_END    terminate bin 1, flush, trailing bits, last word
====== ============ ===============================================================

Any other kind is a record error: the record is dropped and the engine's error
interrupt bit is set. So is a record whose fields break a limit given below:
binarization 7, an FL length of 0 or above 16, a TU with ``cmax`` 0, a value above
``cmax`` or a bypass ``cmax`` above 32, a UEGk ``cmax`` of 0, a table number above 3,
or a LEVELS count of 0. Bits beyond a field's stated use are ignored (the bypass bit
of EGk, UEGk, TERM and TABLE records, RAW bits above the count, FL value bits above the
length).

SLICE_START
~~~~~~~~~~~

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
59      codec       0 H.264, 1 HEVC (not used by the block)
58:53   slice_qp    SliceQP used by context initialization (52 to 63 count as 51)
52:51   stream      rate-control stream of the slice (0..3)
======= =========== ==============================================================

Each of the engine's 1,024 contexts is initialized from the init table with this SliceQP, and the coder starts with
low 0 and range 510. Records that follow wait until initialization is done.

CTU_START
~~~~~~~~~

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
59:54   row         rate-control row (0..33)
53:46   column      CTU column
45      refresh     1 when the CTU lies in the intra refresh column
======= =========== ==============================================================

Bits coded after a CTU_START with refresh 1 and before the next CTU_START count as
refresh-column bits of the row as well as row bits. The refresh flag is cleared by
SLICE_START and by reset.

RAW
~~~

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
36:32   count       number of bits minus one (1 to 32 bits)
31:0    bits        right-aligned, most significant bit written first
======= =========== ==============================================================

RAW records carry the NAL unit header and the slice header, including the alignment
bits that make the coded data start on a byte boundary (H.264 ``cabac_alignment_one_bit``,
HEVC ``byte_alignment()``). A RAW record after the first bin of a slice is a record
error. The start code prefix is not produced by the block.

SE
~~

======= ============ ==============================================================
Bits    Field        Meaning
======= ============ ==============================================================
59:57   binarization 0 FL, 1 TU, 2 EGk, 3 UEGk, 4 UEGk signed, 5 TERM, 6 TABLE
56      bypass       FL and TU only: every bin is bypass coded
55:46   ctx0         context of bin 0 (TABLE: base context)
45:36   ctx1         base context of bins 1 and up
35:34   shift        context step for bins 1 and up
33:31   cap          largest context step for bins 1 and up
30:27   k            Exp-Golomb order (EGk, UEGk); table number (TABLE)
26:19   cmax         FL: number of bins (1..16); TU: cMax (1..255); UEGk: uCoff (1..255)
15:0    value        symbol value; two's complement for UEGk signed
======= ============ ==============================================================

A context-coded bin with index b (counted from 0 within the element) uses context
``ctx0`` for b = 0 and ``ctx1 + min(b >> shift, cap)`` for b >= 1. A context number is a
position in the init table (0..1023). A sum above 1023, here or as ``ctx0`` plus a TABLE
offset, is taken modulo 1024. Each codec and init type in use gets its own range
of positions, chosen by software, so one table image serves engines that code different
codecs or init types at the same time.

Binarizations, with the bins in coding order:

FL
   The ``cmax`` least significant bits of ``value``, most significant first
   (ITU-T H.264 clause 9.3.2.5; ITU-T H.265 clause 9.3.3.5, with the length given
   directly).

TU
   ``value`` ones, then a zero if ``value < cmax`` (ITU-T H.264 clause 9.3.2.2). Unary
   coding is TU with ``cmax`` above every value sent. Bypass TU is limited to ``cmax``
   of 32.

EGk
   k-th order Exp-Golomb code of ``value``, every bin bypass coded (ITU-T H.264
   clause 9.3.2.3, suffix part).

UEGk, UEGk signed
   Prefix: TU of ``min(|value|, cmax)`` with cMax ``cmax``, context coded. Suffix, if
   ``|value| >= cmax``: EGk of ``|value| - cmax``, bypass coded. Signed: a sign bin
   (1 for negative) follows when ``value`` is not zero, bypass coded
   (ITU-T H.264 clause 9.3.2.3). A signed value of 0x8000 has magnitude 32768.

TERM
   One terminate bin equal to ``value[0]`` (``end_of_slice_flag``,
   ``end_of_slice_segment_flag`` of 0). A TERM record with ``value[0]`` = 1 is a record
   error; the slice ends with SLICE_END.

TABLE
   The bin string and per-bin context offsets of ``value`` in table ``k``. Bin b uses
   context ``ctx0 + offset(b)``. A value outside the table is a record error.

   ===== ============================================ ======= ========== ============
   Table Use                                          Value   Bins       Offsets
   ===== ============================================ ======= ========== ============
   0     H.264 mb_type prefix in P slices             0       000        0 1 2
   0                                                  1       011        0 1 3
   0                                                  2       010        0 1 3
   0                                                  3       001        0 1 2
   0                                                  4       1          0
   1     H.264 sub_mb_type in P slices                0       1          0
   1                                                  1       00         0 1
   1                                                  2       011        0 1 2
   1                                                  3       010        0 1 2
   2     HEVC part_mode, inter, CB above minimum      0       1          0
   2                                                  1       01         0 1
   2                                                  2       00         0 1
   3     HEVC part_mode, inter, minimum CB above 8x8  0       1          0
   3                                                  1       01         0 1
   3                                                  2       001        0 1 2
   3                                                  3       000        0 1 2
   ===== ============================================ ======= ========== ============

   Table 0 follows ITU-T H.264 Table 9-37 and clause 9.3.3.1.2 (value 4 is the intra
   prefix; its suffix is sent as further records). Table 1 follows Table 9-38. Tables 2
   and 3 follow ITU-T H.265 Table 9-43 with AMP disabled.

LEVELS
~~~~~~

======= =========== ==============================================================
Bits    Field       Meaning
======= =========== ==============================================================
59      first       first LEVELS record of a sub-block: cRiceParam starts at 0
58:57   count       number of levels (1..3)
53:0    levels      level i in bits [18i+17:18i]: baseLevel in [18i+17:18i+16]
                    (1..3, 0 is not allowed), coeff_abs_level_remaining in
                    [18i+15:18i]
======= =========== ==============================================================

Levels are coded in order i = 0, 1, 2, every bin bypass coded. With Rice parameter k, a
value v below ``4 << k`` is coded as ``v >> k`` ones, a zero and the k low bits of v;
a larger value is coded as four ones and the (k+1)-th order Exp-Golomb code of
``v - (4 << k)``. After each level,
``k = min(k + (baseLevel + v > 3 * (1 << k) ? 1 : 0), 4)``, across records of the
same sub-block (ITU-T H.265 clauses 9.3.3.11 and 9.3.3.2). Only a record with
``first`` = 1 and reset set k to 0; a dropped record leaves it unchanged.

ROW_END and SLICE_END
~~~~~~~~~~~~~~~~~~~~~

ROW_END carries the row in bits [59:54]. The engine reports to the rate controller the
row bit count: the number of renormalization shifts of context-coded and terminate bins
(the seven shifts of a slice's flush included) plus the number of bypass bins coded
since the engine's previous ROW_END or reset. SLICE_START does not clear the count. The
stream is the one of the current slice, or of the last slice after a SLICE_END.

SLICE_END codes a terminate bin of 1 and the flush of ITU-T H.264 clause 9.3.4.5, whose
last bit is the stop bit, then zero bits up to a byte boundary. The last word of the
slice carries ``bs_last`` = 1. The engine then reports the slice's extra bits to the
rate controller: eight times the number of bytes sent for the slice (emulation
prevention bytes included) less the bits counted by the slice's bins as above. These
bits (headers, flush, alignment and emulation prevention) use the channel, so the rate
controller adds them to the stream's buffer. An engine's reports reach the rate controller
in record order, also while ``bs_ready`` is low, so a ROW_END that follows a SLICE_END
has the slice's extra bits in its buffer update.

Record order
~~~~~~~~~~~~

A slice is SLICE_START, RAW records, then CTU_START, SE, LEVELS and TERM records with
ROW_END at row boundaries, then SLICE_END. A record other than SLICE_START outside a
slice is a record error. ROW_END may also come after SLICE_END, since a row can span
slices of one engine, and it then reports to the stream of that engine's last slice.
Before an engine's first SLICE_START since its reset (core reset or the switched
domain's reset) a ROW_END is a record error like any other. A SLICE_START inside an
open slice is not allowed.

Coding
------

The arithmetic coder, context initialization, state transitions and renormalization
follow ITU-T H.264 clause 9.3.4 (identical to ITU-T H.265 clause 9.3.4.3), including the
suppressed first bit and outstanding bits. The suppressed bit is the coder's first
output bit after SLICE_START, whatever RAW bits came before it. A context state is 7 bits: pStateIdx in
[5:0] and valMps in bit 6. Initialization uses the (m, n) pair at the context's table
position: ``preCtxState = Clip3(1, 126, ((m * Clip3(0, 51, SliceQP)) >> 4) + n)``,
``valMps = preCtxState > 63``, ``pStateIdx = valMps ? preCtxState - 64 : 63 - preCtxState``.
HEVC init values are converted to (m, n) by software (ITU-T H.265 clause 9.3.2.2).

Emulation prevention inserts 0x03 after two zero bytes whenever the next byte is 0x00
to 0x03, over every byte that the engine sends for the slice (ITU-T H.264 clause 7.4.1).
The zero count starts afresh with each slice.

Bitstream words
---------------

A slice's bytes are sent in order, four per word, the first in ``bs_data[31:24]``. Every
word except the last of a slice holds four bytes with ``bs_bytes`` = 3. The last word
has ``bs_last`` = 1 and ``bs_bytes`` = (number of valid bytes) - 1; its unused low bytes
are zero. Words of different slices never share a word.

Row rate control
----------------

Records
~~~~~~~

=============== ======= ================================================================
Record          Bits    Field
=============== ======= ================================================================
cx_data         31:30   stream
cx_data         29:24   row (0..RC_ROWS-1)
cx_data         23:0    complexity of the row (0 counts as 1)
qp_data         17:16   stream
qp_data         15:10   row
qp_data         9:4     QP for the row
qp_data         3:0     QP offset for refresh-column CTUs of the row, two's complement
=============== ======= ================================================================

Mode decision sends a row's complexity before the row starts, and in the order of rows.
A stream may have at most four complexities taken on ``cx_*`` whose QPs have not yet
left on ``qp_*``. While every stream keeps within that bound, ``cx_ready`` is high in
every cycle from the second ``core_clk`` cycle after a core reset ends, and no stream's complexities or QPs wait on another stream's
rows. A fifth complexity of a stream is held at the port with ``cx_ready`` low for
every stream until the stream's oldest complexity has had its QP issued.
The controller produces the QP of row r of a stream once it has both the complexity of
row r and the row bit count of the stream's previous row. The first row after a stream
restart needs only its complexity. The QP of a row is on ``qp_*`` at most 12
``core_clk`` cycles after the previous row's bit count reaches the controller, also
when all engines report a row end in the same cycle. A ROW_END accepted on ``se_*``
by an engine that has no other record reaches the controller within 16 cycles, so such
a QP follows the ROW_END's acceptance within 28 cycles. When the complexity of row r is
accepted after that bit count has reached the controller, the QP follows the
complexity's acceptance on ``cx_*`` within 24 cycles. Results for different streams
that are ready together leave in stream order, one per cycle.

Settings
~~~~~~~~

Each stream has the settings below (registers ``RC_*``). The controller latches them when
it takes the complexity of row 0 for its QP, after the QP of the stream's previous row, so a frame is coded with the settings that it started
with: every row of a frame, its buffer update and its QP use the settings latched at
that frame's row 0. A row count R of 1 is not supported.

========= ================================================================
Setting   Meaning
========= ================================================================
T         RC_TARGET: channel bits per row (channel rate / frame rate / rows)
B         RC_BUFFER: buffer size in bits, one frame at the channel rate
R         RC_ROWS: rows per frame (2..34)
qp_init   QP of every row of the first frame, before buffer correction
qp_min    lowest QP
qp_max    highest QP
F         RC_REFRESH: target bits of the refresh column in one row
========= ================================================================

Row counts outside 2 to 34
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes RC_ROWS with the number of rows that mode decision sends in each frame of
the stream. The controller uses R only to find the last row of a frame, row R - 1 taken in
six bits. The end of that row completes the frame, and from then on the stream's QPs take
the previous-frame correction and the refresh offset.

In release 1.1, a write to RC_ROWS stores bits [5:0] of the written value as they are, and a
read returns them, for every value from 0 to 63. With a count outside 2 to 34 the controller
never stalls, and it answers every complexity with a QP. What it does with the frames
depends on the count:

- With 0, the last row is 63. Frames of 64 rows are coded as with a supported count. Shorter
  frames never complete, so every QP of the stream stays at qp_init plus the buffer term.
- With 1, every row completes a frame. Frames of one row are coded as with a supported count.
  In longer frames, the QP of row 1 and later takes the statistics entry of its row from a
  frame that has not written it, so the first such QP follows whatever that RAM word holds.
- With 35 to 63, frames of R rows are coded as with a supported count, because each stream
  has 64 statistics entries. Shorter frames never complete, as with 0.

From release 1.2, a write to RC_ROWS stores Clip3(2, 34, v), where v is bits [5:0] of the
written value, and a read returns the stored value. Writes of 0 and 1 store 2, and writes of
35 to 63 store 34. Frames of 2 to 34 rows are then coded as with the supported count that is
stored. Frames longer than 34 rows (or of 64 rows with 0) are no longer coded as in 1.1,
because the frame completes at row 33 (or row 1) and the QPs of the rows after it take
statistics entries that the stream has not written. Nothing else changes.

``make rc-rows-unit`` runs the register and the rate controller under both rules, release
1.1 on the frozen RTL and release 1.2 on the patched copy.

Algorithm
~~~~~~~~~

All arithmetic is on integers. ``log2q(x)`` is ``8 * floor(log2(x))`` plus the three
bits that follow the leading one of x (zero-filled below bit 0), for x >= 1, and 0 for
x = 0, and a complexity of 0 counts as 1. ``>>>`` is an arithmetic shift. V is held
in 26 bits and saturates at 2^26 - 1.

At the row bit count b of row r of stream s, with refresh-column bits f:

#. The virtual buffer is ``V = Clip3(0, 2^26 - 1, V + b + X - T)``, and the pending extra
   bits X of the stream are cleared. X collects the extra bits of the stream's slices
   (saturating at 2^24 - 1). If V > B, the stream's overflow interrupt bit is set.
#. The statistics entry of (s, r) is written with b, f, the QP that row r used, and
   ``log2q`` of row r's complexity.

The QP of the next row r' (r + 1, or 0 after row R - 1) with complexity c, using the
statistics entry of (s, r') from the previous frame (b_p, f_p, qp_p, clog_p):

#. If the stream has completed a frame since its restart:
   ``d = log2q(b_p) + log2q(c) - clog_p - log2q(T)``,
   ``base = qp_p + Clip3(-4, 4, (3 * d + 2) >>> 2)``. Otherwise ``base = qp_init``.
#. The buffer term t is +8 for ``V >= B - (B >> 3)``, +4 for ``V >= (B >> 1) + (B >> 2)``,
   +2 for ``V >= (B >> 1) + (B >> 3)``, +1 for ``V >= B >> 1``, -2 for ``V < B >> 3``,
   -1 for ``V < B >> 2``, and 0 otherwise (first match in that order).
#. ``QP = Clip3(qp_min, qp_max, base + t)``. If qp_min exceeds qp_max, this gives
   qp_min for ``base + t < qp_min`` and qp_max otherwise. The buffer term also applies to
   the first frame after a restart.
#. The refresh offset is ``Clip3(-4, 7, (3 * (log2q(f_p) - log2q(F)) + 2) >>> 2)`` once
   a frame has completed, and 0 before.

The buffer term raises QP steeply as V approaches B, which keeps every frame within one
frame of buffer at the channel rate when the bits of a row fall as QP rises. V starts at
0 at a stream restart.

V reaches its limit only after the stream has run far above T for several rows. At the
limit RC_STATUS reads 0x03FF_FFFF, and no other status bit or interrupt marks it. Because
B is below 2^24, a V at the limit is always above B, so every row end that leaves V there
sets the stream's overflow interrupt bit again, and the next QP takes the buffer term +8.
The bits above the limit are lost. Rows below T then lower V from 2^26 - 1, not from the
unclipped sum. ``make rc-level-unit`` checks this on all four streams against the model.

Row statistics
~~~~~~~~~~~~~~

Entry (s, r) is word ``64 * s + r`` of the row statistics RAM:

========= ==============================
Bits      Field
========= ==============================
23:0      row bits b
47:24     refresh-column bits f
53:48     QP used by the row
61:54     log2q of the row's complexity
63:62     zero
========= ==============================

Registers
---------

Byte addresses. "Core" registers are served by the core side: their reads and writes
cross to ``core_clk``, and they answer SLVERR without effect while the core is in reset.
Other registers live in the ``ctl_clk`` domain.

=============== ========== ====== ============ ================================================
Address         Name       Side   Reset        Function
=============== ========== ====== ============ ================================================
0x000           ID         ctl    0x4341_0000  RO; bits [3:0] hold NUM_ENGINES, bits [7:4]
                                  + 0x10 M + N the metal revision M
0x004           POWER      core   0x0000_0003  switched domain: [0] isolation, [1] domain
                                               reset, [2] clock on
0x008           ENGINES    core   0x0000_0000  RO; engine e in bits [4e+3:4e]: [0] idle,
                                               [1] initializing contexts, [2] in a slice,
                                               [3] held by power control
0x00C           IRQ        ctl    0x0000_0000  write 1 to clear; [3:0] buffer overflow of
                                               stream 0..3, [8:4] record error of engine 0..4;
                                               the bit of an engine that the block lacks
                                               stores nothing and reads 0
0x010           IRQ_EN     ctl    0x0000_0000  interrupt enables, same bits; ``irq`` is high
                                               while any enabled IRQ bit is set
0x014           RC_RESTART core   --           WO; bit s restarts stream s (V = 0, X = 0, no
                                               completed frame, expects row 0, and drops
                                               complexities taken without a QP); reads 0
0x020 + 0x20s   RC_TARGET  ctl    0            [23:0] T of stream s
0x024 + 0x20s   RC_BUFFER  ctl    0            [23:0] B
0x028 + 0x20s   RC_ROWS    ctl    34           [5:0] R, held to 2..34 from release 1.2
0x02C + 0x20s   RC_QP      ctl    0x0033_0020  [5:0] qp_init, [13:8] qp_min, [21:16] qp_max
0x030 + 0x20s   RC_REFRESH ctl    0            [23:0] F
0x034 + 0x20s   RC_STATUS  core   0            RO; [25:0] V of stream s
0x800 - 0xFFF   STATS      core   --           RO; row statistics word w: bits [31:0] at
                                               0x800 + 8w, bits [63:32] at 0x804 + 8w
0x1000 - 0x17FF INIT       core   --           context init table word w: bits [31:0] at
                                               0x1000 + 8w, bits [63:32] at 0x1004 + 8w
=============== ========== ====== ============ ================================================

In ENGINES, an engine is idle when it holds no record, runs no context initialization
and has no word waiting on ``bs_*``. Initializing runs from the binarizer's taking of
SLICE_START until that slice's context initialization is done. In a slice runs from the binarizer's taking of SLICE_START
to its taking of SLICE_END, so it can clear before the slice's last word is sent. Held by
power control is set for engines 2 and up while isolation or the domain reset is on or
the clock is off, and reads 0 for engines 0 and 1.

M is the layout's metal revision. It is 0 in every base-layer layout (both speed grades
and both derivatives), where ID reads 0x4341_0004. Revision 1, a metal-only change of the
850 MHz layout of releases 1.3 to 1.8, reads 0x4341_0014 (ERLANGEN-CABAC integration notes, Metal
revision 1).

Any other address answers SLVERR with read data 0, as does a write to a read-only
register or to STATS. Status and STATS reads of the core side are taken from the
logic itself (the POWER read shows the state of power control, never a copy).

The init table holds four (m, n) pairs a word; pair j of word w is table position
4w + j, with m in bits [16j+15:16j+8] and n in [16j+7:16j], both two's complement. A
write to the low half of a word is held in the control domain; a write to the high half
writes the whole 64-bit word, with the held low half, in one table cycle. A read of
either half reads the word from the table.

Ordering and contention
~~~~~~~~~~~~~~~~~~~~~~~

- Init table: an AXI write takes one broadcast cycle, and the broadcast resumes at the
  next address, so every joining engine still receives 256 consecutive words. An engine
  whose initialization spans the write receives the old or the new word (the order is
  free). Software loads the table before the first slice that uses it.
- Row statistics: the controller's prefetch reads come first, then posted row-end
  writes, then AXI reads. A read of an entry in the cycles around that entry's row end
  returns the old or the new entry (the order is free), and each 32-bit half is a
  read of its own.
- Settings: a write to RC_* in the cycle where the controller latches them is taken
  in this frame or the next (the order is free).
- Row ends: bit counts that reach the controller in one cycle are taken in engine order,
  one a cycle; complexities and bit counts of one stream are taken in arrival order.
- Restart: RC_RESTART acts after the reports of its stream that reached the controller
  before it. A waiting row end keeps only its statistics write, and the stream's waiting
  extra bits and complexities are dropped. For a report or complexity that arrives within
  a few cycles of the restart the order is free, so software sends the restarted stream's
  first complexity after the RC_RESTART write response.
- IRQ: an event and a write-1-to-clear of the same bit in one ``ctl_clk`` cycle leave the
  bit set.
- Context SRAM: a bin whose context word is being written by an earlier bin uses the
  written value, whatever the distance between the two bins.

Resets of one domain
--------------------

``core_rst_n`` alone
   Clears the engines, their FIFOs and output buffers, the rate controller's state,
   the SRAM controllers and power control, which returns the switched domain to
   isolated, held in reset and clock off. The contents of the SRAMs are kept but the
   controller treats every stream as restarted. Registers in the ``ctl_clk`` domain keep
   their values. A core access (POWER, ENGINES, RC_RESTART, RC_STATUS, STATS, INIT)
   that is in flight when the reset starts, or that arrives while it lasts, completes
   once with SLVERR and no effect. The control side passes an access to the core one
   ``ctl_clk`` cycle after accepting it, so an access accepted at the reset's last
   ``ctl_clk`` edge is performed after the reset and answered OKAY.

``ctl_rst_n`` alone
   Clears the AXI interface, the register file, IRQ and the held low half of an init
   table write. Any core access still pending on the core side is cancelled, and the
   AXI ready outputs stay low until the core side has no access left, so a response
   never completes another access. Engines keep coding with the settings latched at
   slice start, and the rate controller keeps each stream's settings until its next
   frame.

Power-down and power-up
-----------------------

Engines 2 and up, their SRAMs and their root clock gate sit on VDD_SW. Their outputs
pass clamps that hold them at 0 while isolation is on; their inputs need none. Power
control holds the domain in reset whenever isolation is on, so an engine never takes a
record that its clamped ``se_ready`` hides.

Power-down:

#. Stop sending records to engines 2 and up, and wait until ENGINES shows them idle.
#. Write POWER = 0x7 (isolation on, domain reset on, clock still on), then POWER = 0x3
   (clock off).
#. Remove VDD_SW.

Power-up:

#. Restore VDD_SW.
#. Write POWER = 0x7 (clock on, reset and isolation still on) and wait 16 ``core_clk``
   cycles.
#. Write POWER = 0x6 (isolation off, reset still on), then POWER = 0x4 (reset off).
#. Send the next SLICE_START; it reinitializes every context.

While power control holds the domain, ENGINES shows bit [3] for its engines and their
``se_ready`` and ``bs_valid`` are low. Power control takes any value written to
POWER [2:0], not only those of the sequences above, and a read returns the bits last
written. It holds the domain while isolation or the domain reset is on or the clock is
off.
