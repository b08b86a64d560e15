// Context initialization from the init table broadcast.
module ctx_init (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,          // a GROUP_SLICE_START is accepted
  input  logic [5:0]  slice_qp,

  input  logic        bcast_valid,
  input  logic [7:0]  bcast_addr,
  input  logic [63:0] bcast_data,

  output logic        init_request,
  output logic        initializing,
  output logic        init_done,

  output logic        init_write,
  output logic [6:0]  init_word,
  output logic [62:0] init_data,
  output logic [8:0]  init_lanes
);

  // BROADCAST INPUT
  logic [5:0]  qp;
  logic [7:0]  taken;
  logic        capture;
  logic        word_valid;
  logic        word_last;
  logic [7:0]  word_addr;
  logic [63:0] word_data;

  assign capture = bcast_valid && init_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      taken <= '0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end
    else begin
      if (start) begin
        init_request <= 1'b1;
        taken <= '0;
      end
      else if (capture) begin
        init_request <= taken != 8'd255;
        taken <= taken + 8'd1;
      end
      word_valid <= capture;
      word_last <= capture && taken == 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      word_addr <= bcast_addr;
      word_data <= bcast_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      qp <= slice_qp > 6'd51 ? 6'd51 : slice_qp;
    end
  end

  // STATES
  // preCtxState = Clip3(1, 126, ((m * SliceQP) >> 4) + n), ITU-T H.264 clause 9.3.1.1. The sum
  // is registered before the clip, which keeps the multiplier in a cycle of its own.
  function automatic logic [10:0] init_sum(input logic [7:0] m, input logic [7:0] n,
                                           input logic [5:0] slice_qp_clipped);
    logic signed [14:0] product;
    product = 15'($signed(m) * $signed({1'b0, slice_qp_clipped}));
    return 11'(product >>> 4) + 11'($signed(n));
  endfunction

  function automatic logic [6:0] init_state(input logic [10:0] sum);
    logic [6:0] pre;
    if ($signed(sum) < 11'sd1) begin
      pre = 7'd1;
    end
    else if ($signed(sum) > 11'sd126) begin
      pre = 7'd126;
    end
    else begin
      pre = sum[6:0];
    end
    if (pre > 7'd63) begin
      return {1'b1, 6'(pre - 7'd64)};
    end
    return {1'b0, 6'(7'd63 - pre)};
  endfunction

  logic [6:0]  word;
  logic [3:0]  lane;
  logic        state_valid;
  logic        state_last;
  logic        state_wrap;           // table word 255 ends with position 1023
  logic [6:0]  state_word;
  logic [3:0]  state_lane;
  logic [43:0] sums;
  logic [27:0] states;

  ctx_locate u_locate (
    .position ({word_addr, 2'd0}),
    .word     (word),
    .lane     (lane)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
      state_last <= 1'b0;
    end
    else begin
      state_valid <= word_valid;
      state_last <= word_valid && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      state_wrap <= word_addr == 8'd255;
      state_word <= word;
      state_lane <= lane;
      for (int pair = 0; pair < 4; pair++) begin
        sums[11*pair +: 11] <= init_sum(word_data[16*pair + 8 +: 8], word_data[16*pair +: 8], qp);
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      states[7*pair +: 7] = init_state(sums[11*pair +: 11]);
    end
  end

  // WORD COLLECTION
  // Four states can straddle two SRAM words, and the port writes one word a cycle. The
  // states are collected under a lane mask and a word is written once it is complete. The
  // word where the broadcast was joined is written twice, once at each end.
  logic [62:0] collect_data;
  logic [8:0]  collect_lanes;
  logic [6:0]  collect_word;
  logic        flush_pending;

  logic [62:0] low_data;
  logic [8:0]  low_lanes;
  logic [62:0] high_data;
  logic [8:0]  high_lanes;
  logic        straddle;
  logic        write_low;
  logic        final_write;

  always_comb begin
    low_data = collect_data;
    low_lanes = collect_lanes;
    high_data = '0;
    high_lanes = '0;
    for (int pair = 0; pair < 4; pair++) begin
      for (int target = 0; target < 9; target++) begin
        if (32'(state_lane) + pair == target) begin
          low_data[7*target +: 7] = states[7*pair +: 7];
          low_lanes[target] = 1'b1;
        end
        if (32'(state_lane) + pair == target + 9) begin
          high_data[7*target +: 7] = states[7*pair +: 7];
          high_lanes[target] = 1'b1;
        end
      end
    end
  end

  assign straddle = state_lane >= 4'd6;
  assign write_low = state_valid && (state_lane >= 4'd5 || state_wrap || state_last);
  assign final_write = state_valid && state_last && !straddle || flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_lanes <= '0;
      flush_pending <= 1'b0;
    end
    else if (flush_pending) begin
      collect_lanes <= '0;
      flush_pending <= 1'b0;
    end
    else if (state_valid) begin
      collect_lanes <= write_low ? high_lanes : low_lanes;
      flush_pending <= state_last && straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (state_valid) begin
      collect_data <= write_low ? high_data : low_data;
      collect_word <= write_low ? state_word + 7'd1 : state_word;
    end
  end

  always_comb begin
    if (flush_pending) begin
      init_write = 1'b1;
      init_word = collect_word;
      init_data = collect_data;
      init_lanes = collect_lanes;
    end
    else begin
      init_write = write_low;
      init_word = state_word;
      init_data = low_data;
      init_lanes = low_lanes;
    end
  end

  // DONE
  // The last word is registered at the write port on one edge and committed on the next,
  // so init_done follows one cycle later and no read can meet that write.
  logic final_registered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_registered <= 1'b0;
      init_done <= 1'b0;
      initializing <= 1'b0;
    end
    else begin
      final_registered <= final_write;
      init_done <= final_registered;
      if (start) begin
        initializing <= 1'b1;
      end
      else if (final_registered) begin
        initializing <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && state_valid && collect_lanes != 9'd0 && !flush_pending) begin
      assert (collect_word == state_word)
        else $error("init broadcast skipped a table word");
    end
    if (rst_n && start) begin
      assert (!initializing)
        else $error("slice start during context initialization");
    end
  end

endmodule
