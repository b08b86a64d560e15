// AXI4-Lite slave and the register file of the control domain.
module axi_regs #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // AXI4-Lite
  input  logic                     awvalid,
  output logic                     awready,
  input  logic [12:2]              awaddr,
  input  logic                     wvalid,
  output logic                     wready,
  input  logic [31:0]              wdata,
  output logic                     bvalid,
  input  logic                     bready,
  output logic [1:0]               bresp,
  input  logic                     arvalid,
  output logic                     arready,
  input  logic [12:2]              araddr,
  output logic                     rvalid,
  input  logic                     rready,
  output logic [31:0]              rdata,
  output logic [1:0]               rresp,
  output logic                     irq,

  // rate control settings
  output logic [4*24-1:0]          set_target,
  output logic [4*24-1:0]          set_buffer,
  output logic [4*6-1:0]           set_rows,
  output logic [4*22-1:0]          set_qp,
  output logic [4*24-1:0]          set_refresh,

  // core side
  output logic                     ctl_toggle,
  output logic                     link_up,
  output logic                     request_tag,
  output logic [12:2]              request_address,
  output logic                     request_write,
  output logic [31:0]              request_data,
  output logic [31:0]              held_low,
  input  logic                     response_tag,
  input  logic                     response_error,
  input  logic [31:0]              response_data,
  input  logic                     core_idle,
  input  logic [4+NUM_ENGINES-1:0] irq_events
);

  localparam int EVENTS = 4 + NUM_ENGINES;
  localparam logic [31:0] ID_VALUE = 32'h4341_0000 | 32'(NUM_ENGINES);

  // LINK TO THE CORE SIDE
  // After a reset of this domain the slave stays closed until the core side reports that no access
  // from before the reset is still running, so a late response never completes a new access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_toggle <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      ctl_toggle <= ~ctl_toggle;
      if (core_idle) begin
        link_up <= 1'b1;
      end
    end
  end

  // ACCESS SELECTION
  logic        grant_read_q;
  logic        grant_write_q;
  logic        busy_q;
  logic        core_wait_q;
  logic        last_write_q;
  logic        access_write_q;
  logic [12:2] access_address_q;
  logic [31:0] access_data_q;
  logic        r_spare_valid_q;
  logic        b_spare_valid_q;

  logic read_waiting;
  logic write_waiting;
  logic can_grant;
  logic pick_read;
  logic pick_write;
  logic read_accept;
  logic write_accept;

  // A new access is taken while at most one earlier response waits for the master, so its own
  // response always finds a free entry. The check uses the registered occupancy, so the ready
  // inputs reach nothing but the output buffers.
  logic room;

  assign room          = ~r_spare_valid_q & ~b_spare_valid_q & ~(rvalid & bvalid);
  assign read_waiting  = arvalid;
  assign write_waiting = awvalid & wvalid;
  assign can_grant     = link_up & room & ~busy_q & ~grant_read_q & ~grant_write_q;
  assign pick_read     = can_grant & read_waiting & (~write_waiting | last_write_q);
  assign pick_write    = can_grant & write_waiting & ~pick_read;
  assign read_accept   = grant_read_q & arvalid;
  assign write_accept  = grant_write_q & awvalid & wvalid;

  assign arready = grant_read_q;
  assign awready = grant_write_q;
  assign wready  = grant_write_q;

  // ADDRESS DECODE
  logic [7:0] block;
  logic [2:0] offset;
  logic [1:0] stream;
  logic       is_id;
  logic       is_power;
  logic       is_engines;
  logic       is_irq;
  logic       is_irq_en;
  logic       is_restart;
  logic       is_stream;
  logic       is_setting;
  logic       is_status;
  logic       is_stats;
  logic       is_init;
  logic       to_core;
  logic       local_ok;

  assign block      = access_address_q[12:5];
  assign offset     = access_address_q[4:2];
  assign stream     = block[1:0] - 2'd1;
  assign is_id      = access_address_q == 11'h000;
  assign is_power   = access_address_q == 11'h001;
  assign is_engines = access_address_q == 11'h002;
  assign is_irq     = access_address_q == 11'h003;
  assign is_irq_en  = access_address_q == 11'h004;
  assign is_restart = access_address_q == 11'h005;
  assign is_stream  = block >= 8'd1 && block <= 8'd4;
  assign is_setting = is_stream && offset <= 3'd4;
  assign is_status  = is_stream && offset == 3'd5;
  assign is_stats   = access_address_q[12:11] == 2'b01;
  assign is_init    = access_address_q[12:11] == 2'b10;

  assign to_core  = is_power | is_restart | is_init | (~access_write_q & (is_engines | is_status | is_stats));
  assign local_ok = is_irq | is_irq_en | is_setting | (is_id & ~access_write_q);

  // SEQUENCE
  logic issue;
  logic local_finish;
  logic core_reply;
  logic finish;

  assign issue        = busy_q & ~core_wait_q & to_core;
  assign local_finish = busy_q & ~core_wait_q & ~to_core;
  assign core_reply   = core_wait_q & (response_tag == request_tag);
  assign finish       = local_finish | core_reply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_read_q  <= 1'b0;
      grant_write_q <= 1'b0;
      busy_q        <= 1'b0;
      core_wait_q   <= 1'b0;
      last_write_q  <= 1'b0;
      request_tag   <= 1'b0;
    end else begin
      if (pick_read) begin
        grant_read_q <= 1'b1;
      end else if (read_accept) begin
        grant_read_q <= 1'b0;
      end
      if (pick_write) begin
        grant_write_q <= 1'b1;
      end else if (write_accept) begin
        grant_write_q <= 1'b0;
      end
      if (read_accept || write_accept) begin
        busy_q       <= 1'b1;
        last_write_q <= write_accept;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      if (issue) begin
        core_wait_q <= 1'b1;
        request_tag <= ~request_tag;
      end else if (core_reply) begin
        core_wait_q <= 1'b0;
      end
    end
  end

  // CHECKS
  // With the link up, the core side never answers a request that was not sent.
  a_no_stray_response: assert property (@(posedge clk) disable iff (!rst_n)
    link_up && !core_wait_q |-> response_tag == request_tag);
  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n) !(grant_read_q && grant_write_q));

  always_ff @(posedge clk) begin
    if (read_accept) begin
      access_write_q   <= 1'b0;
      access_address_q <= araddr;
    end else if (write_accept) begin
      access_write_q   <= 1'b1;
      access_address_q <= awaddr;
      access_data_q    <= wdata;
    end
  end

  assign request_address = access_address_q;
  assign request_write   = access_write_q;
  assign request_data    = access_data_q;

  // SETTINGS
  logic [23:0] target_q  [4];
  logic [23:0] buffer_q  [4];
  logic [5:0]  rows_q    [4];
  logic [5:0]  qp_init_q [4];
  logic [5:0]  qp_min_q  [4];
  logic [5:0]  qp_max_q  [4];
  logic [23:0] refresh_q [4];
  logic        local_write;
  logic [5:0]  rows_clamped;

  assign local_write = local_finish & access_write_q;

  // RC_ROWS holds its field to 2..34 rows. One clamp serves all four streams.
  assign rows_clamped = access_data_q[5:0] < 6'd2  ? 6'd2  :
                        access_data_q[5:0] > 6'd34 ? 6'd34 : access_data_q[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        target_q[s]  <= '0;
        buffer_q[s]  <= '0;
        rows_q[s]    <= 6'd34;
        qp_init_q[s] <= 6'd32;
        qp_min_q[s]  <= 6'd0;
        qp_max_q[s]  <= 6'd51;
        refresh_q[s] <= '0;
      end
    end else if (local_write && is_setting) begin
      case (offset)
        3'd0: target_q[stream] <= access_data_q[23:0];
        3'd1: buffer_q[stream] <= access_data_q[23:0];
        3'd2: rows_q[stream]   <= rows_clamped;
        3'd3: begin
          qp_init_q[stream] <= access_data_q[5:0];
          qp_min_q[stream]  <= access_data_q[13:8];
          qp_max_q[stream]  <= access_data_q[21:16];
        end
        default: refresh_q[stream] <= access_data_q[23:0];
      endcase
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_setting
    assign set_target[24*s +: 24]  = target_q[s];
    assign set_buffer[24*s +: 24]  = buffer_q[s];
    assign set_rows[6*s +: 6]      = rows_q[s];
    assign set_qp[22*s +: 22]      = {qp_max_q[s], 2'b00, qp_min_q[s], 2'b00, qp_init_q[s]};
    assign set_refresh[24*s +: 24] = refresh_q[s];
  end

  // INTERRUPTS
  // An event and a clear of the same bit in one cycle leave the bit set, so no event is lost.
  logic [EVENTS-1:0] irq_status_q;
  logic [EVENTS-1:0] irq_enable_q;
  logic [EVENTS-1:0] irq_clear;

  assign irq_clear = local_write && is_irq ? access_data_q[EVENTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq          <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      if (local_write && is_irq_en) begin
        irq_enable_q <= access_data_q[EVENTS-1:0];
      end
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // HELD LOW HALF OF AN INIT WORD
  // The low half is kept only when the core side accepted the access, so a write during a core
  // reset has no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_low <= '0;
    end else if (core_reply && access_write_q && is_init && !access_address_q[2] && !response_error) begin
      held_low <= access_data_q;
    end
  end

  // RESPONSE
  logic [31:0] local_data;
  logic [31:0] push_data;
  logic        push_error;

  always_comb begin
    local_data = '0;
    if (is_id) begin
      local_data = ID_VALUE;
    end else if (is_irq) begin
      local_data[EVENTS-1:0] = irq_status_q;
    end else if (is_irq_en) begin
      local_data[EVENTS-1:0] = irq_enable_q;
    end else if (is_setting) begin
      case (offset)
        3'd0:    local_data[23:0] = target_q[stream];
        3'd1:    local_data[23:0] = buffer_q[stream];
        3'd2:    local_data[5:0]  = rows_q[stream];
        3'd3:    local_data[21:0] = {qp_max_q[stream], 2'b00, qp_min_q[stream], 2'b00, qp_init_q[stream]};
        default: local_data[23:0] = refresh_q[stream];
      endcase
    end
  end

  assign push_data = core_wait_q ? response_data : local_ok ? local_data : 32'd0;
  assign push_error = core_wait_q ? response_error : ~local_ok;

  // READ RESPONSE BUFFER
  // rready only moves this two-entry buffer, so a master that holds it high takes every
  // response exactly once.
  logic        r_push;
  logic        r_load;
  logic [31:0] r_spare_data_q;
  logic        r_spare_error_q;
  logic        r_error_q;

  assign r_push = finish & ~access_write_q;
  assign r_load = ~rvalid | rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid          <= 1'b0;
      rdata           <= '0;
      r_error_q       <= 1'b0;
      r_spare_valid_q <= 1'b0;
    end else if (r_load) begin
      rvalid          <= r_spare_valid_q | r_push;
      r_spare_valid_q <= r_spare_valid_q & r_push;
      if (r_spare_valid_q || r_push) begin
        rdata <= r_spare_valid_q ? r_spare_data_q : push_data;
        r_error_q <= r_spare_valid_q ? r_spare_error_q : push_error;
      end
    end else if (r_push) begin
      r_spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (r_push && (!r_load || r_spare_valid_q)) begin
      r_spare_data_q  <= push_data;
      r_spare_error_q <= push_error;
    end
  end

  assign rresp = {r_error_q, 1'b0};

  // WRITE RESPONSE BUFFER
  logic b_push;
  logic b_load;
  logic b_spare_error_q;
  logic b_error_q;

  assign b_push = finish & access_write_q;
  assign b_load = ~bvalid | bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid          <= 1'b0;
      b_error_q       <= 1'b0;
      b_spare_valid_q <= 1'b0;
    end else if (b_load) begin
      bvalid          <= b_spare_valid_q | b_push;
      b_spare_valid_q <= b_spare_valid_q & b_push;
      if (b_spare_valid_q || b_push) begin
        b_error_q <= b_spare_valid_q ? b_spare_error_q : push_error;
      end
    end else if (b_push) begin
      b_spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (b_push && (!b_load || b_spare_valid_q)) begin
      b_spare_error_q <= push_error;
    end
  end

  assign bresp = {b_error_q, 1'b0};

endmodule
