// Low register, stage 5: adds and shifts of the coder's decisions, lead bytes out.
module low_reg
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        step_valid,
  input  logic [2:0]  step_kind,
  input  logic [8:0]  step_add,
  input  logic [2:0]  step_shift,
  input  logic [2:0]  step_bypass_count,
  input  logic [3:0]  step_bypass_bins,
  input  logic [4:0]  step_raw_count,
  input  logic [31:0] step_raw_bits,
  input  logic [1:0]  step_slice_stream,
  input  logic [8:0]  range_value,

  output logic [1:0]  slice_stream,   // stream of the current slice
  output logic        item_valid,
  output logic [38:0] item_data
);

  localparam logic [1:0] ITEM_ARITH = 2'd0;
  localparam logic [1:0] ITEM_RAW   = 2'd1;
  localparam logic [1:0] ITEM_END   = 2'd2;

  // The low register holds the 10-bit coding window in bits [9:0]. Above it sit the coded
  // bits that do not yet fill a byte and one more bit that takes a carry out of them.
  logic [17:0] low;
  logic [2:0]  partial_count;
  logic        drop_first;            // the first coded bit of a slice is not sent

  logic arith;
  logic flush;
  logic start;

  assign flush = step_valid && step_kind == GROUP_SLICE_END;
  assign arith = step_valid && step_kind == GROUP_BINS || flush;
  assign start = step_valid && step_kind == GROUP_SLICE_START;

  // ADD AND SHIFT
  logic [3:0]  shift_total;
  logic [18:0] sum;
  logic [18:0] sum_flush;
  logic [28:0] shifted;
  logic [3:0]  bypass_value;
  logic [12:0] bypass_add;
  logic [28:0] total;

  assign shift_total = flush ? 4'd10 : {1'b0, step_shift} + {1'b0, step_bypass_count};
  assign sum = {1'b0, low} + {10'd0, step_add};

  // The flush sends the whole window, its last bit replaced by the stop bit (ITU-T H.264,
  // clause 9.3.4.5), so one shift by ten covers the renormalization and both writes.
  assign sum_flush = flush ? sum | 19'd1 : sum;
  assign shifted = {10'd0, sum_flush} << shift_total;

  always_comb begin
    case (step_bypass_count)
      3'd1: bypass_value = {3'd0, step_bypass_bins[3]};
      3'd2: bypass_value = {2'd0, step_bypass_bins[3:2]};
      3'd3: bypass_value = {1'd0, step_bypass_bins[3:1]};
      3'd4: bypass_value = step_bypass_bins;
      default: bypass_value = 4'd0;
    endcase
  end

  assign bypass_add = {4'd0, range_value} * {9'd0, bypass_value};
  assign total = shifted + {16'd0, bypass_add};

  // BYTE EXTRACTION
  logic        drop_now;
  logic [4:0]  count;                 // coded bits above the window
  logic [18:0] above;
  logic [1:0]  byte_count;
  logic [4:0]  remain;
  logic [18:0] aligned;
  logic [4:0]  keep;
  logic [18:0] keep_mask;
  logic [18:0] above_kept;

  assign drop_now = drop_first && shift_total != 4'd0;
  assign count = {2'd0, partial_count} + {1'b0, shift_total} - {4'd0, drop_now};
  assign above = total[28:10];

  always_comb begin
    if (count >= 5'd16) begin
      byte_count = 2'd2;
    end
    else if (count >= 5'd8) begin
      byte_count = 2'd1;
    end
    else begin
      byte_count = 2'd0;
    end
  end

  assign remain = count - {byte_count, 3'd0};

  // The carry bit goes to bit 17, so lead byte 0 is bits [17:9] with its carry.
  assign aligned = above << (5'd17 - count);

  // Without a byte out the carry bit stays above the partial bits.
  assign keep = byte_count == 2'd0 ? count + 5'd1 : remain;
  assign keep_mask = (19'd1 << keep) - 19'd1;
  assign above_kept = above & keep_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      partial_count <= '0;
      drop_first <= 1'b1;
    end
    else if (start) begin
      low <= '0;
      partial_count <= '0;
      drop_first <= 1'b1;
    end
    else if (arith) begin
      low <= {above_kept[7:0], total[9:0]};
      partial_count <= remain[2:0];
      drop_first <= drop_first && !drop_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_stream <= '0;
    end
    else if (start) begin
      slice_stream <= step_slice_stream;
    end
  end

  // ITEM OUT
  // The item is registered ahead of the group queue, which keeps the queue's write select
  // out of the low register's cycle.
  logic [6:0]  tail_bits;
  logic        item_next_valid;
  logic [38:0] item_next;

  assign tail_bits = above_kept[6:0];

  always_comb begin
    item_next_valid = 1'b0;
    item_next = '0;
    if (step_valid && step_kind == GROUP_RAW) begin
      item_next_valid = 1'b1;
      item_next = {ITEM_RAW, step_raw_count, step_raw_bits};
    end
    else if (flush) begin
      item_next_valid = 1'b1;
      item_next = {ITEM_END, 6'd0, slice_stream, tail_bits, remain[2:0], byte_count,
                   aligned[8:1], aligned[17:9]};
    end
    else if (arith && byte_count != 2'd0) begin
      item_next_valid = 1'b1;
      item_next = {ITEM_ARITH, 6'd0, 2'd0, 7'd0, 3'd0, byte_count, aligned[8:1], aligned[17:9]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end
    else begin
      item_valid <= item_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_next_valid) begin
      item_data <= item_next;
    end
  end

  // CHECKS
  // The checks wait two cycles after reset, so a random start before the first reset edge is not judged.
  logic [1:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 2'b00;
    end
    else begin
      checks_armed <= {checks_armed[0], 1'b1};
    end
  end

  // The coding interval bounds low, so a second carry above the first cannot occur.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed[1] && arith) begin
      assert ((above >> (count + 5'd1)) == 19'd0)
        else $error("low register carries beyond its carry bit");
    end
    if (rst_n && checks_armed[1] && flush) begin
      assert (byte_count != 2'd0)
        else $error("flush left its carry bit in the low register");
    end
  end

endmodule
