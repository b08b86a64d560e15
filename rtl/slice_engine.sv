// One CABAC slice engine: record input, binarizer and back end behind a root clock gate.
module slice_engine
  import cabac_pkg::*;
#(
  parameter int SE_DEPTH = 64   // records in the record FIFO
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        gate_reset,
  input  logic        clock_on,
  input  logic        scan_en,
  input  logic        se_valid,
  output logic        se_ready,
  input  logic [63:0] se_data,
  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [31:0] bs_data,
  output logic        bs_last,
  output logic [1:0]  bs_bytes,
  output logic        init_request,
  input  logic        bcast_valid,
  input  logic [7:0]  bcast_addr,
  input  logic [63:0] bcast_data,
  output logic        row_valid,
  output logic [1:0]  row_stream,
  output logic [5:0]  row_index,
  output logic [23:0] row_bits,
  output logic [23:0] row_refresh_bits,
  output logic        slice_valid,
  output logic [1:0]  slice_stream,
  output logic [23:0] slice_extra_bits,
  output logic        status_idle,
  output logic        status_init,
  output logic        status_in_slice,
  output logic        record_error
);

  logic gated_clk;

  // INPUT, UNGATED
  logic        skid_valid;
  logic        skid_ready;
  logic [63:0] skid_data;
  logic        skid_empty;

  skid_buffer u_skid (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (se_valid),
    .in_ready  (se_ready),
    .in_data   (se_data),
    .out_valid (skid_valid),
    .out_ready (skid_ready),
    .out_data  (skid_data),
    .empty     (skid_empty)
  );

  // RECORD FIFO
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        fifo_read_active;
  logic        fifo_empty;

  se_fifo #(
    .DEPTH (SE_DEPTH)
  ) u_se_fifo (
    .write_clk   (core_clk),
    .read_clk    (gated_clk),
    .rst_n       (rst_n),
    .in_valid    (skid_valid),
    .in_ready    (skid_ready),
    .in_data     (skid_data),
    .out_valid   (record_valid),
    .out_ready   (record_ready),
    .out_data    (record_data),
    .read_active (fifo_read_active),
    .empty       (fifo_empty)
  );

  // BINARIZER
  logic        group_valid;
  logic [2:0]  group_kind;
  logic        ctx_valid;
  logic [9:0]  ctx_index;
  logic        ctx_bin;
  logic        term_valid;
  logic        term_bin;
  logic [2:0]  bypass_count;
  logic [3:0]  bypass_bins;
  logic [5:0]  group_slice_qp;
  logic [1:0]  group_slice_stream;
  logic        group_slice_codec;
  logic [4:0]  group_raw_count;
  logic [31:0] group_raw_bits;
  logic [5:0]  group_row_index;
  logic        group_refresh;
  logic        group_accept;
  logic        init_done;
  logic        backend_idle;
  logic        initializing;
  logic        in_slice;
  logic        waiting_init;
  logic        binarizer_busy;

  binarizer u_binarizer (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .group_valid  (group_valid),
    .group_kind   (group_kind),
    .ctx_valid    (ctx_valid),
    .ctx_index    (ctx_index),
    .ctx_bin      (ctx_bin),
    .term_valid   (term_valid),
    .term_bin     (term_bin),
    .bypass_count (bypass_count),
    .bypass_bins  (bypass_bins),
    .slice_qp     (group_slice_qp),
    .slice_stream (group_slice_stream),
    .slice_codec  (group_slice_codec),
    .raw_count    (group_raw_count),
    .raw_bits     (group_raw_bits),
    .row_index    (group_row_index),
    .refresh      (group_refresh),
    .group_accept (group_accept),
    .init_done    (init_done),
    .record_error (record_error),
    .in_slice     (in_slice),
    .waiting_init (waiting_init),
    .busy         (binarizer_busy)
  );

  // BACK END
  engine_backend u_backend (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .group_valid      (group_valid),
    .group_kind       (group_kind),
    .ctx_valid        (ctx_valid),
    .ctx_index        (ctx_index),
    .ctx_bin          (ctx_bin),
    .term_valid       (term_valid),
    .term_bin         (term_bin),
    .bypass_count     (bypass_count),
    .bypass_bins      (bypass_bins),
    .slice_qp         (group_slice_qp),
    .slice_stream     (group_slice_stream),
    .slice_codec      (group_slice_codec),
    .raw_count        (group_raw_count),
    .raw_bits         (group_raw_bits),
    .row_index        (group_row_index),
    .refresh          (group_refresh),
    .group_accept     (group_accept),
    .init_done        (init_done),
    .backend_idle     (backend_idle),
    .initializing     (initializing),
    .bs_valid         (bs_valid),
    .bs_ready         (bs_ready),
    .bs_data          (bs_data),
    .bs_last          (bs_last),
    .bs_bytes         (bs_bytes),
    .init_request     (init_request),
    .bcast_valid      (bcast_valid),
    .bcast_addr       (bcast_addr),
    .bcast_data       (bcast_data),
    .report_row_valid         (row_valid),
    .report_row_stream        (row_stream),
    .report_row_index         (row_index),
    .report_row_bits          (row_bits),
    .report_row_refresh_bits  (row_refresh_bits),
    .report_slice_valid       (slice_valid),
    .report_slice_stream      (slice_stream),
    .report_slice_extra_bits  (slice_extra_bits)
  );

  // ROOT CLOCK GATE
  // The reset is part of the activity, so that a switched engine whose flops start unknown takes
  // its domain reset as soon as its clock is turned on. The report pulses are part of it too,
  // because each must be cleared by the edge after it.
  logic activity;

  assign activity = !rst_n || fifo_read_active || binarizer_busy || !backend_idle || initializing ||
                    row_valid || slice_valid;

  clock_gate u_root_gate (
    .clk          (core_clk),
    .enable       (activity & clock_on),
    .reset_active (gate_reset),
    .scan_en      (scan_en),
    .gclk         (gated_clk)
  );

  // STATUS, UNGATED
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_idle <= 1'b0;
      status_init <= 1'b0;
      status_in_slice <= 1'b0;
    end
    else begin
      status_idle <= skid_empty && fifo_empty && !binarizer_busy && backend_idle && !initializing;
      status_init <= initializing || waiting_init;
      status_in_slice <= in_slice;
    end
  end

endmodule
