// Four-engine CABAC slice encoder with row rate control and an AXI4-Lite register block.

// The 128-record derivative's design file defines CABAC_SE_DEPTH as 128 and lists the 128-record FIFO
// wrapper in place of the 64-record one.
`ifndef CABAC_SE_DEPTH
`define CABAC_SE_DEPTH 64
`endif
module cabac_enc #(
  parameter int NUM_ENGINES = 4,
  parameter int SE_DEPTH = `CABAC_SE_DEPTH   // records in each engine's record FIFO: 64 or 128
) (
  input  logic                      core_clk,
  input  logic                      ctl_clk,
  input  logic                      core_rst_n,
  input  logic                      ctl_rst_n,
  input  logic [NUM_ENGINES-1:0]    se_valid,
  output logic [NUM_ENGINES-1:0]    se_ready,
  input  logic [64*NUM_ENGINES-1:0] se_data,
  input  logic                      cx_valid,
  output logic                      cx_ready,
  input  logic [31:0]               cx_data,
  output logic                      qp_valid,
  output logic [17:0]               qp_data,
  output logic [NUM_ENGINES-1:0]    bs_valid,
  input  logic [NUM_ENGINES-1:0]    bs_ready,
  output logic [32*NUM_ENGINES-1:0] bs_data,
  output logic [NUM_ENGINES-1:0]    bs_last,
  output logic [2*NUM_ENGINES-1:0]  bs_bytes,
  input  logic                      s_axi_awvalid,
  input  logic                      s_axi_wvalid,
  input  logic                      s_axi_bready,
  input  logic                      s_axi_arvalid,
  input  logic                      s_axi_rready,
  output logic                      s_axi_awready,
  output logic                      s_axi_wready,
  output logic                      s_axi_bvalid,
  output logic                      s_axi_arready,
  output logic                      s_axi_rvalid,
  input  logic [12:0]               s_axi_awaddr,
  input  logic [12:0]               s_axi_araddr,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic [1:0]                s_axi_bresp,
  output logic [1:0]                s_axi_rresp,
  output logic [31:0]               s_axi_rdata,
  output logic                      irq,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  localparam int EVENTS = 4 + NUM_ENGINES;

  // CORE RESET REGISTERS
  // One register per consumer, so that each reset tree starts near its logic. The engine and rate
  // registers also mask the ready and valid outputs, which must fall at the first edge that samples
  // the reset, one cycle before the logic behind them is cleared.
  logic [NUM_ENGINES-1:0] engine_reset_n_q;
  logic                   rate_reset_n_q;
  logic                   shared_reset_n_q;

  always_ff @(posedge core_clk) begin
    engine_reset_n_q <= {NUM_ENGINES{core_rst_n}};
    rate_reset_n_q   <= core_rst_n;
    shared_reset_n_q <= core_rst_n;
  end

  // ENGINE OUTPUTS AFTER THE CLAMPS
  logic [NUM_ENGINES-1:0]    engine_se_ready;
  logic [NUM_ENGINES-1:0]    engine_bs_valid;
  logic [NUM_ENGINES-1:0]    engine_port_open;
  logic [NUM_ENGINES-1:0]    init_request;
  logic [NUM_ENGINES-1:0]    row_valid;
  logic [2*NUM_ENGINES-1:0]  row_stream;
  logic [6*NUM_ENGINES-1:0]  row_index;
  logic [24*NUM_ENGINES-1:0] row_bits;
  logic [24*NUM_ENGINES-1:0] row_refresh_bits;
  logic [NUM_ENGINES-1:0]    slice_valid;
  logic [2*NUM_ENGINES-1:0]  slice_stream;
  logic [24*NUM_ENGINES-1:0] slice_extra_bits;
  logic [NUM_ENGINES-1:0]    status_idle;
  logic [NUM_ENGINES-1:0]    status_init;
  logic [NUM_ENGINES-1:0]    status_in_slice;
  logic [NUM_ENGINES-1:0]    record_error;

  // POWER CONTROL
  logic       power_write;
  logic [2:0] power_write_data;
  logic       power_isolation;
  logic       power_domain_reset;
  logic       power_clock_on;
  logic       power_domain_run;
  logic       power_held;

  power_ctrl u_power_ctrl (
    .clk          (core_clk),
    .rst_n        (shared_reset_n_q),
    .write        (power_write),
    .write_data   (power_write_data),
    .isolation    (power_isolation),
    .domain_reset (power_domain_reset),
    .clock_on     (power_clock_on),
    .domain_run   (power_domain_run),
    .held         (power_held)
  );

  // INIT TABLE
  logic        init_clk;
  logic        init_active;
  logic        table_valid;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic        table_done;
  logic [63:0] table_rdata;
  logic        bcast_valid;
  logic [7:0]  bcast_addr;
  logic [63:0] bcast_data;

  clock_gate u_init_gate (
    .clk          (core_clk),
    .enable       (init_active),
    .reset_active (~shared_reset_n_q),
    .scan_en      (scan_en),
    .gclk         (init_clk)
  );

  init_table #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_init_table (
    .clk          (init_clk),
    .rst_n        (shared_reset_n_q),
    .active       (init_active),
    .init_request (init_request),
    .access_valid (table_valid),
    .access_write (table_write),
    .access_addr  (table_addr),
    .access_wdata (table_wdata),
    .access_done  (table_done),
    .access_rdata (table_rdata),
    .bcast_valid  (bcast_valid),
    .bcast_addr   (bcast_addr),
    .bcast_data   (bcast_data)
  );

  // BROADCAST REGISTER AT THE DOMAIN BOUNDARY
  logic        switched_bcast_valid_q;
  logic [7:0]  switched_bcast_addr_q;
  logic [63:0] switched_bcast_data_q;

  always_ff @(posedge core_clk) begin
    if (!shared_reset_n_q) begin
      switched_bcast_valid_q <= 1'b0;
    end else begin
      switched_bcast_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (bcast_valid) begin
      switched_bcast_addr_q <= bcast_addr;
      switched_bcast_data_q <= bcast_data;
    end
  end

  // RATE CONTROL
  logic              rate_clk;
  logic              rate_active;
  logic              rate_cx_ready;
  logic              rate_qp_valid;
  logic [4*24-1:0]   set_target;
  logic [4*24-1:0]   set_buffer;
  logic [4*6-1:0]    set_rows;
  logic [4*22-1:0]   set_qp;
  logic [4*24-1:0]   set_refresh;
  logic [3:0]        restart;
  logic              stats_read_valid;
  logic [7:0]        stats_read_addr;
  logic              stats_read_done;
  logic [63:0]       stats_read_data;
  logic [4*26-1:0]   fullness;
  logic [3:0]        overflow_event;

  clock_gate u_rate_ctrl_gate (
    .clk          (core_clk),
    .enable       (rate_active),
    .reset_active (~rate_reset_n_q),
    .scan_en      (scan_en),
    .gclk         (rate_clk)
  );

  rate_ctrl #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_rate_ctrl (
    .clk              (rate_clk),
    .free_clk         (core_clk),
    .rst_n            (rate_reset_n_q),
    .active           (rate_active),
    .cx_valid         (cx_valid),
    .cx_ready         (rate_cx_ready),
    .cx_data          (cx_data),
    .qp_valid         (rate_qp_valid),
    .qp_data          (qp_data),
    .row_valid        (row_valid),
    .row_stream       (row_stream),
    .row_index        (row_index),
    .row_bits         (row_bits),
    .row_refresh_bits (row_refresh_bits),
    .slice_valid      (slice_valid),
    .slice_stream     (slice_stream),
    .slice_extra_bits (slice_extra_bits),
    .set_target       (set_target),
    .set_buffer       (set_buffer),
    .set_rows         (set_rows),
    .set_qp           (set_qp),
    .set_refresh      (set_refresh),
    .restart          (restart),
    .stats_read_valid (stats_read_valid),
    .stats_read_addr  (stats_read_addr),
    .stats_read_done  (stats_read_done),
    .stats_read_data  (stats_read_data),
    .fullness         (fullness),
    .overflow_event   (overflow_event)
  );

  assign cx_ready = rate_cx_ready & rate_reset_n_q;
  assign qp_valid = rate_qp_valid & rate_reset_n_q;

  // SLICE ENGINES
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    logic        engine_rst_n;
    logic        engine_clock_on;
    logic        engine_bcast_valid;
    logic [7:0]  engine_bcast_addr;
    logic [63:0] engine_bcast_data;
    logic        out_se_ready;
    logic        out_bs_valid;
    logic [31:0] out_bs_data;
    logic        out_bs_last;
    logic [1:0]  out_bs_bytes;
    logic        out_init_request;
    logic        out_row_valid;
    logic [1:0]  out_row_stream;
    logic [5:0]  out_row_index;
    logic [23:0] out_row_bits;
    logic [23:0] out_row_refresh_bits;
    logic        out_slice_valid;
    logic [1:0]  out_slice_stream;
    logic [23:0] out_slice_extra_bits;
    logic        out_status_idle;
    logic        out_status_init;
    logic        out_status_in_slice;
    logic        out_record_error;

    if (e < 2) begin : g_always_on
      assign engine_rst_n       = engine_reset_n_q[e];
      assign engine_clock_on    = 1'b1;
      assign engine_bcast_valid = bcast_valid;
      assign engine_bcast_addr  = bcast_addr;
      assign engine_bcast_data  = bcast_data;
    end else begin : g_switched
      // Isolation on also holds the domain in reset. An engine released first would take records
      // while its clamped se_ready still shows 0.
      assign engine_rst_n       = engine_reset_n_q[e] & power_domain_run;
      assign engine_clock_on    = power_clock_on;
      assign engine_bcast_valid = switched_bcast_valid_q;
      assign engine_bcast_addr  = switched_bcast_addr_q;
      assign engine_bcast_data  = switched_bcast_data_q;
    end

    slice_engine #(
      .SE_DEPTH (SE_DEPTH)
    ) u_engine (
      .core_clk         (core_clk),
      .rst_n            (engine_rst_n),
      .gate_reset       (~engine_reset_n_q[e]),
      .clock_on         (engine_clock_on),
      .scan_en          (scan_en),
      .se_valid         (se_valid[e]),
      .se_ready         (out_se_ready),
      .se_data          (se_data[64*e +: 64]),
      .bs_valid         (out_bs_valid),
      .bs_ready         (bs_ready[e]),
      .bs_data          (out_bs_data),
      .bs_last          (out_bs_last),
      .bs_bytes         (out_bs_bytes),
      .init_request     (out_init_request),
      .bcast_valid      (engine_bcast_valid),
      .bcast_addr       (engine_bcast_addr),
      .bcast_data       (engine_bcast_data),
      .row_valid        (out_row_valid),
      .row_stream       (out_row_stream),
      .row_index        (out_row_index),
      .row_bits         (out_row_bits),
      .row_refresh_bits (out_row_refresh_bits),
      .slice_valid      (out_slice_valid),
      .slice_stream     (out_slice_stream),
      .slice_extra_bits (out_slice_extra_bits),
      .status_idle      (out_status_idle),
      .status_init      (out_status_init),
      .status_in_slice  (out_status_in_slice),
      .record_error     (out_record_error)
    );

    if (e < 2) begin : g_direct
      assign engine_port_open[e] = engine_reset_n_q[e];
      assign engine_se_ready[e]  = out_se_ready;
      assign engine_bs_valid[e]  = out_bs_valid;
      assign bs_data[32*e +: 32] = out_bs_data;
      assign bs_last[e]          = out_bs_last;
      assign bs_bytes[2*e +: 2]  = out_bs_bytes;
      assign init_request[e]     = out_init_request;
      assign row_valid[e]        = out_row_valid;
      assign row_stream[2*e +: 2]         = out_row_stream;
      assign row_index[6*e +: 6]          = out_row_index;
      assign row_bits[24*e +: 24]         = out_row_bits;
      assign row_refresh_bits[24*e +: 24] = out_row_refresh_bits;
      assign slice_valid[e]               = out_slice_valid;
      assign slice_stream[2*e +: 2]       = out_slice_stream;
      assign slice_extra_bits[24*e +: 24] = out_slice_extra_bits;
      assign status_idle[e]     = out_status_idle;
      assign status_init[e]     = out_status_init;
      assign status_in_slice[e] = out_status_in_slice;
      assign record_error[e]    = out_record_error;
    end else begin : u_iso
      // The clamps sit in this named block rather than in a wrapper module, because a conditional
      // instance always adds a scope and the constraints find u_enable_gate one level below g_engine.
      localparam int WIDTH = 126;

      logic [WIDTH-1:0] raw;
      logic [WIDTH-1:0] clamped;
      logic             test_off;
      logic             isolate;
      logic             clamp_enable;
      logic             pass;

      assign raw = {out_se_ready, out_bs_valid, out_bs_data, out_bs_last, out_bs_bytes,
                    out_init_request, out_row_valid, out_row_stream, out_row_index, out_row_bits,
                    out_row_refresh_bits, out_slice_valid, out_slice_stream, out_slice_extra_bits,
                    out_status_idle, out_status_init, out_status_in_slice, out_record_error};

      // CLAMP ENABLE
      // Test mode releases the clamps, because the isolation register is on a scan chain and would
      // otherwise cut the switched chains during shift.
      INVx1_ASAP7_75t_L u_test_inv (
        .A (test_mode),
        .Y (test_off)
      );

      // The core reset clamps at its first edge, one cycle before power control's register follows it.
      assign isolate = power_isolation | ~engine_reset_n_q[e];

      AND2x2_ASAP7_75t_L u_enable_gate (
        .A (isolate),
        .B (test_off),
        .Y (clamp_enable)
      );

      INVx1_ASAP7_75t_L u_pass_inv (
        .A (clamp_enable),
        .Y (pass)
      );

      // CLAMPS
      for (genvar i = 0; i < WIDTH; i++) begin : g_clamp
        AND2x2_ASAP7_75t_L u_clamp (
          .A (raw[i]),
          .B (pass),
          .Y (clamped[i])
        );
      end

      // A domain held with its clock off keeps whatever its output flops held, so the port
      // handshakes are closed for as long as power control holds it.
      assign engine_port_open[e] = engine_reset_n_q[e] & ~power_held;
      assign {engine_se_ready[e], engine_bs_valid[e], bs_data[32*e +: 32], bs_last[e], bs_bytes[2*e +: 2],
              init_request[e], row_valid[e], row_stream[2*e +: 2], row_index[6*e +: 6], row_bits[24*e +: 24],
              row_refresh_bits[24*e +: 24], slice_valid[e], slice_stream[2*e +: 2], slice_extra_bits[24*e +: 24],
              status_idle[e], status_init[e], status_in_slice[e], record_error[e]} = clamped;
    end
  end

  assign se_ready = engine_se_ready & engine_port_open;
  assign bs_valid = engine_bs_valid & engine_port_open;

  // CONTROL CROSSING
  logic        ctl_toggle;
  logic        link_up;
  logic        request_tag;
  logic [12:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] held_low;
  logic        response_tag;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_idle;
  logic [EVENTS-1:0] irq_events;

  core_access #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_core_access (
    .clk              (core_clk),
    .rst_n            (shared_reset_n_q),
    .scan_en          (scan_en),
    .ctl_toggle       (ctl_toggle),
    .link_up          (link_up),
    .request_tag      (request_tag),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .held_low         (held_low),
    .response_tag     (response_tag),
    .response_error   (response_error),
    .response_data    (response_data),
    .idle             (core_idle),
    .irq_events       (irq_events),
    .power_write      (power_write),
    .power_write_data (power_write_data),
    .power_state      ({power_clock_on, power_domain_reset, power_isolation}),
    .power_held       (power_held),
    .status_idle      (status_idle),
    .status_init      (status_init),
    .status_in_slice  (status_in_slice),
    .record_error     (record_error),
    .restart          (restart),
    .stats_read_valid (stats_read_valid),
    .stats_read_addr  (stats_read_addr),
    .stats_read_done  (stats_read_done),
    .stats_read_data  (stats_read_data),
    .fullness         (fullness),
    .overflow_event   (overflow_event),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata)
  );

  // AXI4-LITE REGISTERS
  axi_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_axi_regs (
    .clk             (ctl_clk),
    .rst_n           (ctl_rst_n),
    .awvalid         (s_axi_awvalid),
    .awready         (s_axi_awready),
    .awaddr          (s_axi_awaddr[12:2]),
    .wvalid          (s_axi_wvalid),
    .wready          (s_axi_wready),
    .wdata           (s_axi_wdata),
    .bvalid          (s_axi_bvalid),
    .bready          (s_axi_bready),
    .bresp           (s_axi_bresp),
    .arvalid         (s_axi_arvalid),
    .arready         (s_axi_arready),
    .araddr          (s_axi_araddr[12:2]),
    .rvalid          (s_axi_rvalid),
    .rready          (s_axi_rready),
    .rdata           (s_axi_rdata),
    .rresp           (s_axi_rresp),
    .irq             (irq),
    .set_target      (set_target),
    .set_buffer      (set_buffer),
    .set_rows        (set_rows),
    .set_qp          (set_qp),
    .set_refresh     (set_refresh),
    .ctl_toggle      (ctl_toggle),
    .link_up         (link_up),
    .request_tag     (request_tag),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .held_low        (held_low),
    .response_tag    (response_tag),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_idle       (core_idle),
    .irq_events      (irq_events)
  );

  // SCAN
  assign scan_out = '0;

endmodule
