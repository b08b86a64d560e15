// Back end of a slice engine: context store, coder, low register, bit writer and byte packer.
module engine_backend
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        group_valid,
  input  logic [2:0]  group_kind,
  input  logic        ctx_valid,
  input  logic [9:0]  ctx_index,
  input  logic        ctx_bin,
  input  logic        term_valid,
  input  logic        term_bin,
  input  logic [2:0]  bypass_count,
  input  logic [3:0]  bypass_bins,
  input  logic [5:0]  slice_qp,
  input  logic [1:0]  slice_stream,
  input  logic        slice_codec,
  input  logic [4:0]  raw_count,
  input  logic [31:0] raw_bits,
  input  logic [5:0]  row_index,
  input  logic        refresh,
  output logic        group_accept,
  output logic        init_done,
  output logic        backend_idle,
  output logic        initializing,

  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [31:0] bs_data,
  output logic        bs_last,
  output logic [1:0]  bs_bytes,

  output logic        init_request,
  input  logic        bcast_valid,
  input  logic [7:0]  bcast_addr,
  input  logic [63:0] bcast_data,

  output logic        report_row_valid,
  output logic [1:0]  report_row_stream,
  output logic [5:0]  report_row_index,
  output logic [23:0] report_row_bits,
  output logic [23:0] report_row_refresh_bits,
  output logic        report_slice_valid,
  output logic [1:0]  report_slice_stream,
  output logic [23:0] report_slice_extra_bits
);

  // The group queue absorbs every group in flight when group_accept falls: one each in
  // stages 3, 4 and 5, one in the item register, and the one taken in the cycle that the
  // registered accept lags.
  localparam int ITEM_DEPTH = 8;
  localparam int ITEM_IN_FLIGHT = 5;
  localparam int WORD_DEPTH = 2;

  logic group_take;
  logic slice_start;

  assign group_take = group_valid && group_accept;
  assign slice_start = group_take && group_kind == GROUP_SLICE_START;

  // CONTEXT INITIALIZATION
  logic        init_write;
  logic [6:0]  init_word;
  logic [62:0] init_data;
  logic [8:0]  init_lanes;

  ctx_init u_ctx_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (slice_start),
    .slice_qp     (slice_qp),
    .bcast_valid  (bcast_valid),
    .bcast_addr   (bcast_addr),
    .bcast_data   (bcast_data),
    .init_request (init_request),
    .initializing (initializing),
    .init_done    (init_done),
    .init_write   (init_write),
    .init_word    (init_word),
    .init_data    (init_data),
    .init_lanes   (init_lanes)
  );

  // CONTEXT STORE, STAGES 3 AND 4
  logic [6:0] state;
  logic [6:0] new_state;
  logic       store_busy;

  ctx_store u_ctx_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_valid    (group_take && group_kind == GROUP_BINS && ctx_valid),
    .read_position (ctx_index),
    .state         (state),
    .new_state     (new_state),
    .init_write    (init_write),
    .init_word     (init_word),
    .init_data     (init_data),
    .init_lanes    (init_lanes),
    .busy          (store_busy)
  );

  // CODER, STAGE 4
  logic        step_valid;
  logic [2:0]  step_kind;
  logic [8:0]  step_add;
  logic [2:0]  step_shift;
  logic [2:0]  step_bypass_count;
  logic [3:0]  step_bypass_bins;
  logic [4:0]  step_raw_count;
  logic [31:0] step_raw_bits;
  logic [1:0]  step_slice_stream;
  logic [5:0]  step_row_index;
  logic        step_refresh;
  logic [8:0]  range_value;
  logic        coder_busy;

  coder u_coder (
    .clk               (clk),
    .rst_n             (rst_n),
    .group_take        (group_take),
    .group_kind        (group_kind),
    .ctx_valid         (ctx_valid),
    .ctx_bin           (ctx_bin),
    .term_valid        (term_valid),
    .bypass_count      (bypass_count),
    .bypass_bins       (bypass_bins),
    .slice_stream      (slice_stream),
    .raw_count         (raw_count),
    .raw_bits          (raw_bits),
    .row_index         (row_index),
    .refresh           (refresh),
    .state             (state),
    .new_state         (new_state),
    .step_valid        (step_valid),
    .step_kind         (step_kind),
    .step_add          (step_add),
    .step_shift        (step_shift),
    .step_bypass_count (step_bypass_count),
    .step_bypass_bins  (step_bypass_bins),
    .step_raw_count    (step_raw_count),
    .step_raw_bits     (step_raw_bits),
    .step_slice_stream (step_slice_stream),
    .step_row_index    (step_row_index),
    .step_refresh      (step_refresh),
    .range_value       (range_value),
    .busy              (coder_busy)
  );

  // LOW REGISTER, STAGE 5
  logic [1:0]  current_stream;
  logic        item_valid;
  logic [38:0] item_data;

  low_reg u_low_reg (
    .clk               (clk),
    .rst_n             (rst_n),
    .step_valid        (step_valid),
    .step_kind         (step_kind),
    .step_add          (step_add),
    .step_shift        (step_shift),
    .step_bypass_count (step_bypass_count),
    .step_bypass_bins  (step_bypass_bins),
    .step_raw_count    (step_raw_count),
    .step_raw_bits     (step_raw_bits),
    .step_slice_stream (step_slice_stream),
    .range_value       (range_value),
    .slice_stream      (current_stream),
    .item_valid        (item_valid),
    .item_data         (item_data)
  );

  // GROUP QUEUE
  logic        queue_valid;
  logic [38:0] queue_head;
  logic        queue_pop;
  logic [3:0]  queue_count;
  logic        queue_full;

  flop_fifo #(
    .WIDTH (39),
    .DEPTH (ITEM_DEPTH)
  ) u_item_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (item_valid),
    .push_data (item_data),
    .pop       (queue_pop),
    .head      (queue_head),
    .not_empty (queue_valid),
    .full      (queue_full),
    .count     (queue_count)
  );

  // BIT WRITER, STAGE 6
  // Stages 6 and 7 hold together while the word FIFO is full, and the bit writer also
  // waits while the packer sends the second word of a slice end.
  logic        words_full;
  logic        advance;
  logic        packer_ready;
  logic        chunk_valid;
  logic [4:0]  chunk_bits;
  logic [15:0] chunk_data;
  logic        chunk_raw;
  logic        chunk_end;
  logic [1:0]  chunk_stream;
  logic        writer_busy;

  assign advance = !words_full;

  bit_writer u_bit_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (advance && packer_ready),
    .item_valid   (queue_valid),
    .item_data    (queue_head),
    .item_pop     (queue_pop),
    .chunk_valid  (chunk_valid),
    .chunk_bits   (chunk_bits),
    .chunk_data   (chunk_data),
    .chunk_raw    (chunk_raw),
    .chunk_end    (chunk_end),
    .chunk_stream (chunk_stream),
    .busy         (writer_busy)
  );

  // BYTE PACKER, STAGE 7
  logic        word_push;
  logic [34:0] word_data;
  logic        packer_busy;

  byte_packer u_byte_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (advance),
    .ready             (packer_ready),
    .chunk_valid       (chunk_valid),
    .chunk_bits        (chunk_bits),
    .chunk_data        (chunk_data),
    .chunk_raw         (chunk_raw),
    .chunk_end         (chunk_end),
    .chunk_stream      (chunk_stream),
    .word_push         (word_push),
    .word_data         (word_data),
    .report_valid      (report_slice_valid),
    .report_stream     (report_slice_stream),
    .report_extra_bits (report_slice_extra_bits),
    .busy              (packer_busy)
  );

  // OUTPUT
  logic        word_valid;
  logic [34:0] word_head;
  logic        word_take;
  logic [1:0]  word_count;

  flop_fifo #(
    .WIDTH (35),
    .DEPTH (WORD_DEPTH)
  ) u_out_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_push),
    .push_data (word_data),
    .pop       (word_take),
    .head      (word_head),
    .not_empty (word_valid),
    .full      (words_full),
    .count     (word_count)
  );

  out_buffer u_out_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (word_valid),
    .in_data  (word_head),
    .in_take  (word_take),
    .bs_valid (bs_valid),
    .bs_ready (bs_ready),
    .bs_data  (bs_data),
    .bs_last  (bs_last),
    .bs_bytes (bs_bytes)
  );

  // ROW COUNTS
  // Bits counted by the bins: renormalization shifts of the leading bin and one per bypass
  // bin, taken in group order at stage 5.
  logic [3:0]  step_bits;
  logic        row_end;
  logic        counting;
  logic        refresh_column;
  logic [23:0] row_count;
  logic [23:0] refresh_count;

  assign counting = step_valid && (step_kind == GROUP_BINS || step_kind == GROUP_SLICE_END);
  assign step_bits = counting ? {1'b0, step_shift} + {1'b0, step_bypass_count} : 4'd0;
  assign row_end = step_valid && step_kind == GROUP_ROW_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      refresh_count <= '0;
      refresh_column <= 1'b0;
    end
    else begin
      if (row_end) begin
        row_count <= '0;
        refresh_count <= '0;
      end
      else begin
        row_count <= row_count + {20'd0, step_bits};
        if (refresh_column) begin
          refresh_count <= refresh_count + {20'd0, step_bits};
        end
      end
      if (step_valid && step_kind == GROUP_SLICE_START) begin
        refresh_column <= 1'b0;
      end
      else if (step_valid && step_kind == GROUP_CTU_START) begin
        refresh_column <= step_refresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_row_valid <= 1'b0;
      report_row_stream <= '0;
      report_row_index <= '0;
      report_row_bits <= '0;
      report_row_refresh_bits <= '0;
    end
    else begin
      report_row_valid <= row_end;
      if (row_end) begin
        report_row_stream <= current_stream;
        report_row_index <= step_row_index;
        report_row_bits <= row_count;
        report_row_refresh_bits <= refresh_count;
      end
    end
  end

  // SLICE CLOSE
  // No group follows a slice end until the slice's extra bits are reported, so a row end that comes
  // next reaches the rate controller after them, in record order.
  logic slice_end_take;
  logic slice_closing;

  assign slice_end_take = group_take && group_kind == GROUP_SLICE_END;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_closing <= 1'b0;
    end
    else if (slice_end_take) begin
      slice_closing <= 1'b1;
    end
    else if (report_slice_valid) begin
      slice_closing <= 1'b0;
    end
  end

  // GROUP ACCEPT
  // The queue count is compared with room for every group that can still arrive.
  logic accept_next;

  assign accept_next = 32'(queue_count) <= ITEM_DEPTH - ITEM_IN_FLIGHT && !slice_start && !initializing &&
                       !slice_end_take && !slice_closing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_accept <= 1'b0;
    end
    else begin
      group_accept <= accept_next;
    end
  end

  // IDLE
  // Pulses count as activity, because the edge after each one clears it.
  assign backend_idle = !store_busy && !coder_busy && !item_valid && !queue_valid && !writer_busy &&
                        !packer_busy && !word_valid && !bs_valid && !initializing &&
                        !init_request && !init_done && !report_row_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && group_take && group_kind == GROUP_BINS && term_valid) begin
      assert (!term_bin)
        else $error("terminate bin 1 outside a slice end");
    end
    if (rst_n && group_take) begin
      assert (!initializing)
        else $error("group taken during context initialization");
    end
  end

endmodule
