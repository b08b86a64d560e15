// Row rate controller: virtual buffer, row statistics and next-row QP of four streams.
module rate_ctrl
  import cabac_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                      clk,              // gated
  input  logic                      free_clk,         // complexity port only
  input  logic                      rst_n,
  output logic                      active,
  input  logic                      cx_valid,
  output logic                      cx_ready,
  input  logic [31:0]               cx_data,
  output logic                      qp_valid,
  output logic [17:0]               qp_data,
  input  logic [NUM_ENGINES-1:0]    row_valid,
  input  logic [2*NUM_ENGINES-1:0]  row_stream,
  input  logic [6*NUM_ENGINES-1:0]  row_index,
  input  logic [24*NUM_ENGINES-1:0] row_bits,
  input  logic [24*NUM_ENGINES-1:0] row_refresh_bits,
  input  logic [NUM_ENGINES-1:0]    slice_valid,
  input  logic [2*NUM_ENGINES-1:0]  slice_stream,
  input  logic [24*NUM_ENGINES-1:0] slice_extra_bits,
  input  logic [4*24-1:0]           set_target,
  input  logic [4*24-1:0]           set_buffer,
  input  logic [4*6-1:0]            set_rows,
  input  logic [4*22-1:0]           set_qp,
  input  logic [4*24-1:0]           set_refresh,
  input  logic [3:0]                restart,
  input  logic                      stats_read_valid,
  input  logic [7:0]                stats_read_addr,
  output logic                      stats_read_done,
  output logic [63:0]               stats_read_data,
  output logic [4*26-1:0]           fullness,
  output logic [3:0]                overflow_event
);

  localparam int ORDER_DEPTH = 2 * NUM_ENGINES;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);
  localparam int CX_DEPTH    = 4;
  localparam int QUEUE_DEPTH = CX_DEPTH;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH + 1);
  localparam int SLOT_BITS   = $clog2(QUEUE_DEPTH);
  localparam int WRITE_DEPTH = 2;
  localparam int WRITE_BITS  = 1;
  localparam logic [23:0] EXTRA_LIMIT = '1;
  localparam logic [25:0] LEVEL_LIMIT = '1;

  typedef struct packed {
    logic        stale;         // stream restarted after arrival: statistics only
    logic [1:0]  stream;
    logic [5:0]  index;
    logic [23:0] bits;
    logic [23:0] refresh_bits;
  } row_report_t;

  typedef struct packed {
    logic        live;
    logic [1:0]  stream;
    logic [23:0] bits;
  } slice_report_t;

  typedef struct packed {
    logic [23:0] target;
    logic [23:0] buffer;
    logic [5:0]  rows;
    logic [5:0]  qp_init;
    logic [5:0]  qp_min;
    logic [5:0]  qp_max;
    logic [7:0]  target_log;
    logic [7:0]  refresh_log;
  } settings_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [61:0] data;
  } stats_write_t;

  // PER-STREAM STATE
  logic [25:0] level [STREAMS];           // V
  logic [23:0] extra [STREAMS];           // X
  logic        completed [STREAMS];
  logic        due [STREAMS];             // next QP waits only for its complexity
  logic        held_valid [STREAMS];
  logic [5:0]  held_row [STREAMS];
  logic [7:0]  held_log [STREAMS];
  logic        fetched [STREAMS];         // previous-frame entry of the held row is loaded
  logic [7:0]  prior_bits_log [STREAMS];
  logic [7:0]  prior_refresh_log [STREAMS];
  logic [5:0]  prior_qp [STREAMS];
  logic [7:0]  prior_log [STREAMS];
  logic [5:0]  row_qp [STREAMS];          // QP and complexity log of the row being coded
  logic [7:0]  row_log [STREAMS];
  settings_t   frame_settings [STREAMS];  // frame of the newest accepted complexity
  logic [23:0] row_target [STREAMS];      // frame of the row being coded
  logic [23:0] row_buffer [STREAMS];
  logic [5:0]  row_rows [STREAMS];

  // COMPLEXITY PORT AND STREAM QUEUES
  // Each stream keeps up to CX_DEPTH complexities, its held one included, so that one stream sent
  // ahead never blocks another. The port register drains into its stream's queue; it stays full,
  // with cx_ready low, only when a stream sends beyond its share. A queue has CX_DEPTH entries
  // because the held one is emptied a few cycles before the next is taken.
  logic        port_valid;
  logic [31:0] port_data;
  logic [1:0]  port_stream;
  logic        port_drain;
  logic        port_push;
  logic        port_take;
  logic        port_valid_next;
  logic [1:0]  port_stream_next;
  (* keep *) logic [31:0] offered_data;
  logic [7:0]  port_log;

  logic [5:0]  queue_row [STREAMS][QUEUE_DEPTH];
  logic [7:0]  queue_log [STREAMS][QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_count [STREAMS];
  logic [STREAMS-1:0] room;
  logic [STREAMS-1:0] room_after;
  logic [STREAMS-1:0] take_request;

  logic        cx_take;
  logic [1:0]  cx_stream;
  logic [5:0]  cx_row;
  logic [7:0]  cx_log;

  assign port_take = cx_valid & cx_ready;
  assign port_stream = port_data[31:30];

  // Occupancy counts the held complexity, which is cleared only when its QP issues.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      room[s] = ({1'b0, queue_count[s]} + {{QUEUE_BITS{1'b0}}, held_valid[s]}) < (QUEUE_BITS+1)'(CX_DEPTH);
      room_after[s] = ({1'b0, queue_count[s]} + {{QUEUE_BITS{1'b0}}, held_valid[s]} +
                       {{QUEUE_BITS{1'b0}}, port_push && port_stream == 2'(s)}) < (QUEUE_BITS+1)'(CX_DEPTH);
    end
  end

  // A restart drops its stream's complexity in the port register along with its queue.
  assign port_drain = port_valid && (restart[port_stream] || room[port_stream]);
  assign port_push = port_valid && !restart[port_stream] && room[port_stream];
  assign port_valid_next = port_take || (port_valid && !port_drain);
  assign port_stream_next = port_take ? offered_data[31:30] : port_stream;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      cx_ready   <= 1'b0;
    end
    else begin
      port_valid <= port_valid_next;
      cx_ready   <= !port_valid_next || room_after[port_stream_next];
    end
  end

  // cx_data reaches the port register only with cx_valid, so it stays still between complexities.
  assign offered_data = cx_data & {32{cx_valid}};

  always_ff @(posedge free_clk) begin
    if (port_take) begin
      port_data <= offered_data;
    end
  end

  log2q u_cx_log (
    .value  (port_data[23:0]),
    .result (port_log)
  );

  // COMPLEXITY ACCEPT
  // One stream a cycle moves its oldest complexity into the held one, lowest stream first.
  logic [STREAMS-1:0] pipeline_stream;

  // A row-0 complexity rewrites the frame settings, which the QP pipeline reads for its stream.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      take_request[s] = queue_count[s] != '0 && !held_valid[s] && !restart[s] &&
                        !(queue_row[s][0] == 6'd0 && pipeline_stream[s]);
    end
  end

  always_comb begin
    cx_stream = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (take_request[s]) begin
        cx_stream = 2'(s);
      end
    end
  end

  assign cx_take = take_request != '0;
  assign cx_row = queue_row[cx_stream][0];
  assign cx_log = queue_log[cx_stream][0];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n || restart[s]) begin
        queue_count[s] <= '0;
      end
      else begin
        queue_count[s] <= queue_count[s] + QUEUE_BITS'(port_push && port_stream == 2'(s)) -
                          QUEUE_BITS'(cx_take && cx_stream == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [SLOT_BITS-1:0] slot;
      slot = SLOT_BITS'(queue_count[s] - QUEUE_BITS'(cx_take && cx_stream == 2'(s)));
      if (cx_take && cx_stream == 2'(s)) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue_row[s][i] <= queue_row[s][i + 1];
          queue_log[s][i] <= queue_log[s][i + 1];
        end
      end
      if (port_push && port_stream == 2'(s)) begin
        queue_row[s][slot] <= port_data[29:24];
        queue_log[s][slot] <= port_log;
      end
    end
  end

  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(port_push && queue_count[port_stream] == QUEUE_BITS'(QUEUE_DEPTH) &&
      !(cx_take && cx_stream == port_stream)));

  // FRAME SETTINGS LOGS
  // The logs of T and F are taken the cycle after a row-0 complexity is accepted, well before
  // its prefetch lets the QP pipeline read them.
  logic        latch_valid;
  logic [1:0]  latch_stream;
  logic [23:0] latch_refresh;
  logic [7:0]  latch_target_log;
  logic [7:0]  latch_refresh_log;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latch_valid <= 1'b0;
    end
    else begin
      latch_valid <= cx_take && cx_row == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cx_take && cx_row == 6'd0) begin
      latch_stream  <= cx_stream;
      latch_refresh <= set_refresh[24*cx_stream +: 24];
    end
  end

  log2q u_target_log (
    .value  (frame_settings[latch_stream].target),
    .result (latch_target_log)
  );

  log2q u_refresh_log (
    .value  (latch_refresh),
    .result (latch_refresh_log)
  );

  // ENGINE REPORT SLOTS
  // Each engine has one slot for a row end and one for slice extra bits. An engine reports them
  // far apart except a row end next to the extra bits of the slice it ends with, which fit.
  row_report_t            row_slot [NUM_ENGINES];
  slice_report_t          slice_slot [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] row_full;
  logic [NUM_ENGINES-1:0] slice_full;
  logic [NUM_ENGINES-1:0] row_take;
  logic [NUM_ENGINES-1:0] slice_take;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_report
    // A restart acts after the reports that arrived before it, so a waiting row end of its
    // stream keeps only its statistics write and waiting extra bits are dropped.
    always_ff @(posedge clk) begin
      if (row_valid[e]) begin
        row_slot[e].stale        <= 1'b0;
        row_slot[e].stream       <= row_stream[2*e +: 2];
        row_slot[e].index        <= row_index[6*e +: 6];
        row_slot[e].bits         <= row_bits[24*e +: 24];
        row_slot[e].refresh_bits <= row_refresh_bits[24*e +: 24];
      end else if (restart[row_slot[e].stream]) begin
        row_slot[e].stale <= 1'b1;
      end
      if (slice_valid[e]) begin
        slice_slot[e].live   <= 1'b1;
        slice_slot[e].stream <= slice_stream[2*e +: 2];
        slice_slot[e].bits   <= slice_extra_bits[24*e +: 24];
      end else if (restart[slice_slot[e].stream]) begin
        slice_slot[e].live <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_full[e]   <= 1'b0;
        slice_full[e] <= 1'b0;
      end
      else begin
        row_full[e]   <= row_valid[e] | (row_full[e] & ~row_take[e]);
        slice_full[e] <= slice_valid[e] | (slice_full[e] & ~slice_take[e]);
      end
    end

    row_slot_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
      !(row_full[e] && !row_take[e] && row_valid[e]));
    slice_slot_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
      !(slice_full[e] && !slice_take[e] && slice_valid[e]));
  end

  // ARRIVAL ORDER
  // Each entry holds the slots filled in one cycle. The oldest entry sits in the front
  // registers with its lowest engine already picked, which keeps a queue read out of the path
  // through the buffer update. Engines are served lowest first, each with its row end ahead of
  // its extra bits.
  logic [NUM_ENGINES-1:0] order_rows [ORDER_DEPTH];
  logic [NUM_ENGINES-1:0] order_slices [ORDER_DEPTH];
  logic [ORDER_BITS-1:0]  order_head;
  logic [ORDER_BITS-1:0]  order_tail;
  logic [ORDER_BITS:0]    order_count;
  logic                   arrival;
  logic [NUM_ENGINES-1:0] front_rows;
  logic [NUM_ENGINES-1:0] front_slices;
  logic [NUM_ENGINES-1:0] serve_select;
  logic [NUM_ENGINES-1:0] left_rows;
  logic [NUM_ENGINES-1:0] left_slices;
  logic [NUM_ENGINES-1:0] next_rows;
  logic [NUM_ENGINES-1:0] next_slices;
  logic [NUM_ENGINES-1:0] next_engines;
  logic                   front_done;
  logic                   queue_pop;
  logic                   queue_push;

  function automatic logic [ORDER_BITS-1:0] order_next(input logic [ORDER_BITS-1:0] pointer);
    return (pointer == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign arrival = (row_valid != '0) || (slice_valid != '0);
  assign left_rows = serve ? front_rows & ~serve_select : front_rows;
  assign left_slices = serve ? front_slices & ~serve_select : front_slices;
  assign front_done = (left_rows == '0) && (left_slices == '0);
  assign queue_pop = front_done && (order_count != '0);
  assign queue_push = arrival && !(front_done && (order_count == '0));

  always_comb begin
    if (!front_done) begin
      next_rows   = left_rows;
      next_slices = left_slices;
    end else if (order_count != '0) begin
      next_rows   = order_rows[order_head];
      next_slices = order_slices[order_head];
    end else begin
      next_rows   = row_valid;
      next_slices = slice_valid;
    end
  end

  assign next_engines = next_rows | next_slices;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_rows   <= '0;
      front_slices <= '0;
      serve_select <= '0;
    end
    else begin
      front_rows   <= next_rows;
      front_slices <= next_slices;
      serve_select <= next_engines & (~next_engines + 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      order_rows[order_tail]   <= row_valid;
      order_slices[order_tail] <= slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end
    else begin
      if (queue_pop) begin
        order_head <= order_next(order_head);
      end
      if (queue_push) begin
        order_tail <= order_next(order_tail);
      end
      order_count <= order_count + queue_push - queue_pop;
    end
  end

  // SERVE ONE ENGINE
  logic        serve;
  logic        stall;
  logic        serve_row;
  logic        serve_slice;
  logic        row_effect;
  logic        row_stale;
  logic [1:0]  rs;
  logic [5:0]  row_number;
  logic [23:0] bits;
  logic [23:0] refresh_bits;
  logic [1:0]  ss;
  logic [23:0] extra_bits;
  logic        slice_live;

  always_comb begin
    row_stale    = 1'b0;
    rs           = '0;
    row_number   = '0;
    bits         = '0;
    refresh_bits = '0;
    ss           = '0;
    extra_bits   = '0;
    slice_live   = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (serve_select[e]) begin
        row_stale    = row_stale | row_slot[e].stale;
        rs           = rs | row_slot[e].stream;
        row_number   = row_number | row_slot[e].index;
        bits         = bits | row_slot[e].bits;
        refresh_bits = refresh_bits | row_slot[e].refresh_bits;
        ss           = ss | slice_slot[e].stream;
        extra_bits   = extra_bits | slice_slot[e].bits;
        slice_live   = slice_live | slice_slot[e].live;
      end
    end
  end

  // A row end waits while its stream has a QP in the pipeline, because it writes that QP to the
  // statistics, and while a QP of its stream is due but not yet issued.
  assign serve_row = (front_rows & serve_select) != '0;
  assign stall = serve_row && !row_stale && (pipeline_stream[rs] || (due[rs] && held_valid[rs]));
  assign serve = (serve_select != '0) && !stall;
  assign row_effect = serve && serve_row && !row_stale;
  assign serve_slice = serve && ((front_slices & serve_select) != '0) && slice_live;
  assign row_take = serve ? (front_rows & serve_select) : '0;
  assign slice_take = serve ? (front_slices & serve_select) : '0;

  // BUFFER UPDATE
  logic signed [27:0] level_sum;
  logic [25:0]        level_new;
  logic               level_over;
  logic               last_row;
  logic               direct;
  logic               forward;
  logic [23:0]        extra_sum;
  logic [24:0]        extra_wide;

  assign level_sum = $signed({2'b00, level[rs]}) + $signed({4'b0000, bits}) +
                     $signed({4'b0000, extra[rs]}) - $signed({4'b0000, row_target[rs]});

  always_comb begin
    if (level_sum < 0) begin
      level_new = '0;
    end else if (level_sum[27:26] != 2'b00) begin
      level_new = LEVEL_LIMIT;
    end else begin
      level_new = level_sum[25:0];
    end
  end

  assign level_over = level_new > {2'b00, row_buffer[rs]};
  assign last_row = row_number == row_rows[rs] - 6'd1;
  assign forward = held_row[rs] == row_number;

  // The QP waits for the prefetch only when it uses a previous-frame entry that the report does
  // not carry itself.
  assign direct = held_valid[rs] && (fetched[rs] || forward || !(completed[rs] || last_row));

  // Extra bits of an engine follow its own row end of the same cycle, which clears X first.
  assign extra_wide = {1'b0, extra[ss]} + {1'b0, extra_bits};
  assign extra_sum = (row_effect && rs == ss) ? extra_bits :
                     extra_wide[24] ? EXTRA_LIMIT : extra_wide[23:0];

  // ISSUE
  logic [STREAMS-1:0] token_ready;
  logic [1:0]         token_stream;
  logic               issue_row;
  logic               issue_token;
  logic               issue;
  logic [1:0]         issue_stream;
  logic [7:0]         entry_bits_log;
  logic [7:0]         entry_refresh_log;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      token_ready[s] = due[s] && held_valid[s] && (fetched[s] || !completed[s]);
    end
  end

  always_comb begin
    token_stream = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (token_ready[s]) begin
        token_stream = 2'(s);
      end
    end
  end

  assign issue_row = row_effect & direct;
  assign issue_token = !issue_row && (token_ready != '0);
  assign issue = issue_row | issue_token;
  assign issue_stream = issue_row ? rs : token_stream;

  // With one row a frame the held complexity follows the row that ends now, so its previous
  // entry is the one written now and is taken from the report instead of the prefetch.
  log2q u_entry_bits_log (
    .value  (bits),
    .result (entry_bits_log)
  );

  log2q u_entry_refresh_log (
    .value  (refresh_bits),
    .result (entry_refresh_log)
  );

  // QP PIPELINE
  logic        a_valid;
  logic [1:0]  a_stream;
  logic [5:0]  a_row;
  logic [25:0] a_level;
  logic [7:0]  a_bits_log;
  logic [7:0]  a_refresh_log;
  logic [5:0]  a_qp;
  logic [7:0]  a_prior_log;
  logic [7:0]  a_row_log;
  logic        a_completed;

  logic              b_valid;
  logic [1:0]        b_stream;
  logic [5:0]        b_row;
  logic signed [9:0] b_difference;
  logic signed [8:0] b_refresh_difference;
  logic signed [4:0] b_term;
  logic [5:0]        b_qp;
  logic              b_completed;

  logic              c_valid;
  logic [1:0]        c_stream;
  logic [5:0]        c_row;
  logic signed [7:0] c_sum;
  logic [3:0]        c_offset;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      pipeline_stream[s] = (a_valid && a_stream == 2'(s)) || (b_valid && b_stream == 2'(s)) ||
                           (c_valid && c_stream == 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end
    else begin
      a_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      a_stream    <= issue_stream;
      a_row       <= held_row[issue_stream];
      a_row_log   <= held_log[issue_stream];
      a_level     <= issue_row ? level_new : level[issue_stream];
      a_completed <= completed[issue_stream] || (issue_row && last_row);
      if (issue_row && forward) begin
        a_bits_log    <= entry_bits_log;
        a_refresh_log <= entry_refresh_log;
        a_qp          <= row_qp[rs];
        a_prior_log   <= row_log[rs];
      end else begin
        a_bits_log    <= prior_bits_log[issue_stream];
        a_refresh_log <= prior_refresh_log[issue_stream];
        a_qp          <= prior_qp[issue_stream];
        a_prior_log   <= prior_log[issue_stream];
      end
    end
  end

  // BUFFER TERM AND LOG DIFFERENCES
  logic [23:0]       size;
  logic [25:0]       step_8;
  logic [25:0]       step_4;
  logic [25:0]       step_2;
  logic [25:0]       step_1;
  logic [25:0]       low_2;
  logic [25:0]       low_1;
  logic signed [4:0] term;

  assign size = frame_settings[a_stream].buffer;

  assign step_8 = {2'b00, size - (size >> 3)};
  assign step_4 = {2'b00, (size >> 1) + (size >> 2)};
  assign step_2 = {2'b00, (size >> 1) + (size >> 3)};
  assign step_1 = {2'b00, size >> 1};
  assign low_2 = {2'b00, size >> 3};
  assign low_1 = {2'b00, size >> 2};

  always_comb begin
    if (a_level >= step_8) begin
      term = 5'sd8;
    end else if (a_level >= step_4) begin
      term = 5'sd4;
    end else if (a_level >= step_2) begin
      term = 5'sd2;
    end else if (a_level >= step_1) begin
      term = 5'sd1;
    end else if (a_level < low_2) begin
      term = -5'sd2;
    end else if (a_level < low_1) begin
      term = -5'sd1;
    end else begin
      term = 5'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end
    else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_stream             <= a_stream;
      b_row                <= a_row;
      b_difference         <= $signed({2'b00, a_bits_log}) + $signed({2'b00, a_row_log}) -
                              $signed({2'b00, a_prior_log}) -
                              $signed({2'b00, frame_settings[a_stream].target_log});
      b_refresh_difference <= $signed({1'b0, a_refresh_log}) -
                              $signed({1'b0, frame_settings[a_stream].refresh_log});
      b_term               <= term;
      b_qp                 <= a_qp;
      b_completed          <= a_completed;
    end
  end

  // CORRECTIONS AND BASE QP
  logic signed [11:0] difference;
  logic signed [11:0] scaled;
  logic signed [9:0]  quarter;
  logic signed [7:0]  correction;
  logic signed [10:0] refresh_difference;
  logic signed [10:0] refresh_scaled;
  logic signed [8:0]  refresh_quarter;
  logic [3:0]         offset;
  logic signed [7:0]  base;
  logic [5:0]         qp_init;

  assign difference = {{2{b_difference[9]}}, b_difference};
  assign scaled = difference + (difference <<< 1) + 12'sd2;
  assign quarter = 10'(scaled >>> 2);
  assign refresh_difference = {{2{b_refresh_difference[8]}}, b_refresh_difference};
  assign refresh_scaled = refresh_difference + (refresh_difference <<< 1) + 11'sd2;
  assign refresh_quarter = 9'(refresh_scaled >>> 2);
  assign qp_init = frame_settings[b_stream].qp_init;

  always_comb begin
    if (quarter < -10'sd4) begin
      correction = -8'sd4;
    end else if (quarter > 10'sd4) begin
      correction = 8'sd4;
    end else begin
      correction = 8'(quarter);
    end
  end

  always_comb begin
    if (!b_completed) begin
      offset = 4'd0;
    end else if (refresh_quarter < -9'sd4) begin
      offset = 4'b1100;
    end else if (refresh_quarter > 9'sd7) begin
      offset = 4'd7;
    end else begin
      offset = refresh_quarter[3:0];
    end
  end

  assign base = b_completed ? $signed({2'b00, b_qp}) + correction : $signed({2'b00, qp_init});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end
    else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_stream <= b_stream;
      c_row    <= b_row;
      c_sum    <= base + {{3{b_term[4]}}, b_term};
      c_offset <= offset;
    end
  end

  // QP LIMITS
  logic [5:0] qp_min;
  logic [5:0] qp_max;
  logic [5:0] qp;

  assign qp_min = frame_settings[c_stream].qp_min;
  assign qp_max = frame_settings[c_stream].qp_max;

  always_comb begin
    if (c_sum < $signed({2'b00, qp_min})) begin
      qp = qp_min;
    end else if (c_sum > $signed({2'b00, qp_max})) begin
      qp = qp_max;
    end else begin
      qp = c_sum[5:0];
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_valid <= 1'b0;
      qp_data  <= '0;
    end
    else begin
      qp_valid <= c_valid;
      if (c_valid) begin
        qp_data <= {c_stream, c_row, qp, c_offset};
      end
    end
  end

  // STATISTICS WRITE QUEUE
  stats_write_t                   write_entry [WRITE_DEPTH];
  logic [WRITE_BITS-1:0]          write_head;
  logic [WRITE_BITS-1:0]          write_tail;
  logic [WRITE_BITS:0]            write_count;
  logic                           write_push;
  logic                           write_hit;
  logic                           write_full;

  assign write_push = serve && serve_row;

  always_ff @(posedge clk) begin
    if (write_push) begin
      write_entry[write_tail].address <= {rs, row_number};
      write_entry[write_tail].data    <= {row_log[rs], row_qp[rs], refresh_bits, bits};
    end
  end

  // STATISTICS PORT
  // Prefetch reads come first, except that a pending write to the same entry goes before its
  // read and a full queue drains before the next read. The request is registered in front of
  // the macro, so read data comes two cycles after the choice.
  logic [STREAMS-1:0] fetch_request;
  logic [STREAMS-1:0] fetch_kill;
  logic [1:0]         fetch_stream;
  logic [7:0]         fetch_address;
  logic               do_fetch;
  logic               do_write;
  logic               do_read;
  logic               fetch_issued;        // request in the macro
  logic [1:0]         fetch_issued_stream;
  logic               fetch_busy;          // read data out of the macro
  logic [1:0]         fetch_busy_stream;
  logic               fetch_capture;
  logic               read_pending;
  logic               read_issued;
  logic [7:0]         read_address;
  logic               sram_ce;
  logic               sram_we;
  logic [7:0]         sram_address;
  logic [61:0]        sram_data;
  logic [63:0]        sram_rdata;
  logic [7:0]         fetched_bits_log;
  logic [7:0]         fetched_refresh_log;

  // A prefetch still in flight when its complexity is used must not land on the next one.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fetch_kill[s] = restart[s] || (issue && issue_stream == 2'(s));
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fetch_request[s] = held_valid[s] && !fetched[s] &&
                         !(fetch_issued && fetch_issued_stream == 2'(s)) &&
                         !(fetch_busy && fetch_busy_stream == 2'(s));
    end
  end

  always_comb begin
    fetch_stream = 2'd0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (fetch_request[s]) begin
        fetch_stream = 2'(s);
      end
    end
  end

  assign fetch_address = {fetch_stream, held_row[fetch_stream]};

  always_comb begin
    write_hit = 1'b0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if ({1'b0, WRITE_BITS'(i - int'(write_head))} < write_count &&
          write_entry[i].address == fetch_address) begin
        write_hit = 1'b1;
      end
    end
  end

  assign write_full = write_count == (WRITE_BITS+1)'(WRITE_DEPTH);
  assign do_fetch = (fetch_request != '0) && !write_hit && !write_full;
  assign do_write = !do_fetch && (write_count != '0);
  assign do_read = !do_fetch && !do_write && read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
    end
    else begin
      sram_ce <= do_fetch | do_write | do_read;
    end
  end

  always_ff @(posedge clk) begin
    if (do_fetch || do_write || do_read) begin
      sram_we <= do_write;
    end
    if (do_fetch) begin
      sram_address <= fetch_address;
    end else if (do_write) begin
      sram_address <= write_entry[write_head].address;
    end else if (do_read) begin
      sram_address <= read_address;
    end
    if (do_write) begin
      sram_data <= write_entry[write_head].data;
    end
  end

  sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata ({2'b00, sram_data}),
    .rdata (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_head      <= '0;
      write_tail      <= '0;
      write_count     <= '0;
      fetch_issued    <= 1'b0;
      fetch_busy      <= 1'b0;
      read_pending    <= 1'b0;
      read_issued     <= 1'b0;
      stats_read_done <= 1'b0;
    end
    else begin
      write_head      <= write_head + do_write;
      write_tail      <= write_tail + write_push;
      write_count     <= write_count + write_push - do_write;
      fetch_issued    <= do_fetch && !fetch_kill[fetch_stream];
      fetch_busy      <= fetch_issued && !fetch_kill[fetch_issued_stream];
      read_pending    <= (read_pending && !do_read) || stats_read_valid;
      read_issued     <= do_read;
      stats_read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (do_fetch) begin
      fetch_issued_stream <= fetch_stream;
    end
    if (fetch_issued) begin
      fetch_busy_stream <= fetch_issued_stream;
    end
    if (stats_read_valid) begin
      read_address <= stats_read_addr;
    end
  end

  assign stats_read_data = sram_rdata;
  assign fetch_capture = fetch_busy && !fetch_kill[fetch_busy_stream];

  log2q u_fetched_bits_log (
    .value  (sram_rdata[23:0]),
    .result (fetched_bits_log)
  );

  log2q u_fetched_refresh_log (
    .value  (sram_rdata[47:24]),
    .result (fetched_refresh_log)
  );

  // STREAM STATE UPDATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        level[s]      <= '0;
        extra[s]      <= '0;
        completed[s]  <= 1'b0;
        due[s]        <= 1'b1;
        held_valid[s] <= 1'b0;
        fetched[s]    <= 1'b0;
        row_qp[s]     <= '0;
        row_log[s]    <= '0;
        row_target[s] <= '0;
        row_buffer[s] <= '0;
        row_rows[s]   <= 6'(MAX_ROWS);
      end
      else if (restart[s]) begin
        level[s]      <= '0;
        extra[s]      <= '0;
        completed[s]  <= 1'b0;
        due[s]        <= 1'b1;
        held_valid[s] <= 1'b0;
        fetched[s]    <= 1'b0;
      end
      else begin
        if (row_effect && rs == 2'(s)) begin
          level[s] <= level_new;
          extra[s] <= '0;
          if (last_row) begin
            completed[s] <= 1'b1;
          end
          if (!direct) begin
            due[s] <= 1'b1;
          end
        end
        if (serve_slice && ss == 2'(s)) begin
          extra[s] <= extra_sum;
        end

        if (cx_take && cx_stream == 2'(s)) begin
          held_valid[s] <= 1'b1;
          fetched[s]    <= 1'b0;
        end else if (fetch_capture && fetch_busy_stream == 2'(s)) begin
          fetched[s] <= 1'b1;
        end

        if (issue && issue_stream == 2'(s)) begin
          held_valid[s] <= 1'b0;
          due[s]        <= 1'b0;
          row_log[s]    <= held_log[s];
          row_target[s] <= frame_settings[s].target;
          row_buffer[s] <= frame_settings[s].buffer;
          row_rows[s]   <= frame_settings[s].rows;
        end

        if (c_valid && c_stream == 2'(s)) begin
          row_qp[s] <= qp;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (cx_take && cx_stream == 2'(s)) begin
        held_row[s] <= cx_row;
        held_log[s] <= cx_log;
        if (cx_row == 6'd0) begin
          frame_settings[s].target      <= set_target[24*s +: 24];
          frame_settings[s].buffer      <= set_buffer[24*s +: 24];
          frame_settings[s].rows        <= set_rows[6*s +: 6];
          frame_settings[s].qp_init     <= set_qp[22*s +: 6];
          frame_settings[s].qp_min      <= set_qp[22*s + 8 +: 6];
          frame_settings[s].qp_max      <= set_qp[22*s + 16 +: 6];
        end
      end
      if (latch_valid && latch_stream == 2'(s)) begin
        frame_settings[s].target_log  <= latch_target_log;
        frame_settings[s].refresh_log <= latch_refresh_log;
      end
      if (fetch_capture && fetch_busy_stream == 2'(s)) begin
        prior_bits_log[s]    <= fetched_bits_log;
        prior_refresh_log[s] <= fetched_refresh_log;
        prior_qp[s]          <= sram_rdata[53:48];
        prior_log[s]         <= sram_rdata[61:54];
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        overflow_event[s] <= 1'b0;
      end
      else begin
        overflow_event[s] <= row_effect && rs == 2'(s) && level_over;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      fullness[26*s +: 26] = level[s];
    end
  end

  // CLOCK ENABLE
  // A queued complexity whose stream holds one needs no clock until that one issues.
  assign active = arrival || (restart != '0) || stats_read_valid ||
                  port_valid || (take_request != '0) || (serve_select != '0) ||
                  a_valid || b_valid || c_valid || qp_valid || (overflow_event != '0) ||
                  read_pending || read_issued || stats_read_done || (write_count != '0) ||
                  sram_ce || latch_valid || (fetch_request != '0) || fetch_issued || fetch_busy ||
                  (token_ready != '0);

  // CHECKS
  write_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_full && write_push && !do_write));

  // Each stream tracks the row end that finds its complexity held and no earlier row end of the
  // stream pending. Its QP must leave within 12 cycles of the report's arrival. The tracker runs
  // on the free clock so that gating cannot hide cycles, and only feeds the assertion.
  logic [STREAMS-1:0] claim;
  logic [STREAMS-1:0] queued_row;
  logic [STREAMS-1:0] owed;
  logic [3:0]         owed_age [STREAMS];

  always_comb begin
    queued_row = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (row_full[e]) begin
        queued_row[row_slot[e].stream] = 1'b1;
      end
    end
  end

  always_comb begin
    logic [STREAMS-1:0] seen;
    seen  = '0;
    claim = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (row_valid[e]) begin
        if (!seen[row_stream[2*e +: 2]]) begin
          claim[row_stream[2*e +: 2]] = held_valid[row_stream[2*e +: 2]] &&
                                        !due[row_stream[2*e +: 2]] &&
                                        !queued_row[row_stream[2*e +: 2]];
        end
        seen[row_stream[2*e +: 2]] = 1'b1;
      end
    end
  end

  always_ff @(posedge free_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n || restart[s] || (qp_valid && qp_data[17:16] == 2'(s))) begin
        owed[s]     <= 1'b0;
        owed_age[s] <= 4'd0;
      end else if (owed[s]) begin
        owed_age[s] <= owed_age[s] + 4'd1;
      end else if (claim[s]) begin
        owed[s]     <= 1'b1;
        owed_age[s] <= 4'd1;
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_bound
    qp_within_12_cycles: assert property (@(posedge free_clk) disable iff (!rst_n)
      !(owed[s] && owed_age[s] > 4'd12));
  end

endmodule
