// Core side of the register path and of the interrupt events.
module core_access #(
  parameter int NUM_ENGINES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // control domain
  input  logic                       ctl_toggle,       // flips at every ctl_clk edge out of reset
  input  logic                       link_up,
  input  logic                       request_tag,
  input  logic [12:2]                request_address,
  input  logic                       request_write,
  input  logic [31:0]                request_data,
  input  logic [31:0]                held_low,
  output logic                       response_tag,
  output logic                       response_error,
  output logic [31:0]                response_data,
  output logic                       idle,
  output logic [4+NUM_ENGINES-1:0]   irq_events,

  // power control
  output logic                       power_write,
  output logic [2:0]                 power_write_data,
  input  logic [2:0]                 power_state,
  input  logic                       power_held,

  // engines
  input  logic [NUM_ENGINES-1:0]     status_idle,
  input  logic [NUM_ENGINES-1:0]     status_init,
  input  logic [NUM_ENGINES-1:0]     status_in_slice,
  input  logic [NUM_ENGINES-1:0]     record_error,

  // rate control
  output logic [3:0]                 restart,
  output logic                       stats_read_valid,
  output logic [7:0]                 stats_read_addr,
  input  logic                       stats_read_done,
  input  logic [63:0]                stats_read_data,
  input  logic [4*26-1:0]            fullness,
  input  logic [3:0]                 overflow_event,

  // init table
  output logic                       table_valid,
  output logic                       table_write,
  output logic [7:0]                 table_addr,
  output logic [63:0]                table_wdata,
  input  logic                       table_done,
  input  logic [63:0]                table_rdata
);

  localparam int EVENTS = 4 + NUM_ENGINES;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACT,
    STATE_STATS,
    STATE_TABLE
  } state_t;

  state_t      state_q;
  logic        seen_tag_q;
  logic        high_half_q;
  logic        write_q;
  logic        target_power_q;
  logic        target_engines_q;
  logic        target_status_q;
  logic [1:0]  stream_q;
  logic [7:0]  word_address_q;

  // REQUEST DECODE
  logic       new_request;
  logic       is_power;
  logic       is_engines;
  logic       is_restart;
  logic       is_status;
  logic       is_stats;
  logic       is_init;
  logic [7:0] block;

  assign new_request = link_up & (request_tag != seen_tag_q);
  assign block       = request_address[12:5];
  assign is_power    = request_address == 11'h001;
  assign is_engines  = request_address == 11'h002;
  assign is_restart  = request_address == 11'h005;
  assign is_status   = block >= 8'd1 && block <= 8'd4 && request_address[4:2] == 3'd5;
  assign is_stats    = request_address[12:11] == 2'b01;
  assign is_init     = request_address[12:11] == 2'b10;

  // RESPONSE DATA
  logic [31:0] engines_word;
  logic [31:0] act_data;
  logic [63:0] unit_word;
  logic [31:0] unit_half;

  always_comb begin
    engines_word = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engines_word[4*e]     = status_idle[e];
      engines_word[4*e + 1] = status_init[e];
      engines_word[4*e + 2] = status_in_slice[e];
      engines_word[4*e + 3] = e >= 2 ? power_held : 1'b0;
    end
  end

  // RC_RESTART and the low half of an INIT write answer zero.
  always_comb begin
    act_data = '0;
    if (target_power_q && !write_q) begin
      act_data[2:0] = power_state;
    end else if (target_engines_q) begin
      act_data = engines_word;
    end else if (target_status_q) begin
      act_data[25:0] = fullness[26*stream_q +: 26];
    end
  end

  assign unit_word = state_q == STATE_STATS ? stats_read_data : table_rdata;
  assign unit_half = high_half_q ? unit_word[63:32] : unit_word[31:0];

  // SEQUENCE
  logic        unit_done;
  logic        reply;
  logic [31:0] reply_data;

  assign unit_done = (state_q == STATE_STATS && stats_read_done) || (state_q == STATE_TABLE && table_done);

  always_comb begin
    reply      = 1'b0;
    reply_data = '0;
    if (state_q == STATE_ACT) begin
      reply      = 1'b1;
      reply_data = act_data;
    end else if (unit_done) begin
      reply      = 1'b1;
      reply_data = write_q ? 32'd0 : unit_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= STATE_IDLE;
      power_write      <= 1'b0;
      restart          <= 4'd0;
      stats_read_valid <= 1'b0;
      table_valid      <= 1'b0;
    end else begin
      power_write      <= 1'b0;
      restart          <= 4'd0;
      stats_read_valid <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (new_request) begin
            state_q <= STATE_ACT;
            if (is_power && request_write) begin
              power_write <= 1'b1;
            end
            if (is_restart && request_write) begin
              restart <= request_data[3:0];
            end
            if (is_stats) begin
              state_q          <= STATE_STATS;
              stats_read_valid <= 1'b1;
            end
            // A low-half write only asks whether the core is up, so it needs no table cycle.
            if (is_init && !(request_write && !request_address[2])) begin
              state_q     <= STATE_TABLE;
              table_valid <= 1'b1;
            end
          end
        end
        STATE_ACT: begin
          state_q <= STATE_IDLE;
        end
        default: begin
          if (unit_done) begin
            state_q     <= STATE_IDLE;
            table_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTERS
  // Their clock gate is written out, with the whole load condition as its enable. Left to synthesis, the
  // gate took the state term alone and clocked them in every idle cycle.
  logic take_request;
  logic request_clk;

  assign take_request = state_q == STATE_IDLE && new_request;

  clock_gate u_request_gate (
    .clk          (clk),
    .enable       (take_request),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gclk         (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q          <= request_write;
    high_half_q      <= request_address[2];
    target_power_q   <= is_power;
    target_engines_q <= is_engines;
    target_status_q  <= is_status;
    stream_q         <= block[1:0] - 2'd1;
    power_write_data <= request_data[2:0];
    word_address_q   <= request_address[10:3];
    table_wdata      <= {request_data, held_low};
  end

  // TAGS AND RESPONSE
  // A request is taken when its tag differs from the last one seen, so it is acted on once however
  // many core edges see it. While the core is in reset every new request is answered with SLVERR,
  // except one whose unit finished in the first reset cycle, which already had its effect.
  // While the control side is down both tags return to zero with it.
  always_ff @(posedge clk) begin
    if (!link_up) begin
      seen_tag_q     <= 1'b0;
      response_tag   <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else if (!rst_n) begin
      seen_tag_q <= request_tag;
      if (request_tag != response_tag) begin
        response_tag   <= request_tag;
        response_error <= ~unit_done;
        response_data  <= unit_done ? reply_data : 32'd0;
      end
    end else begin
      if (state_q == STATE_IDLE && new_request) begin
        seen_tag_q <= request_tag;
      end
      if (reply) begin
        response_tag   <= seen_tag_q;
        response_error <= 1'b0;
        response_data  <= reply_data;
      end
    end
  end

  assign stats_read_addr = word_address_q;
  assign table_addr      = word_address_q;
  assign table_write     = write_q;

  // CHECKS
  // Every request is taken once, and every response answers a request not yet answered.
  a_take_once: assert property (@(posedge clk) disable iff (!rst_n)
    state_q == STATE_IDLE && new_request |-> request_tag != response_tag);
  a_reply_once: assert property (@(posedge clk) disable iff (!rst_n)
    reply && link_up |-> seen_tag_q != response_tag);

  // IDLE
  // Tells the control side, after its own reset, that nothing issued before it is still running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      case (state_q)
        STATE_IDLE: idle <= !new_request;
        STATE_ACT:  idle <= 1'b1;
        default:    idle <= unit_done;
      endcase
    end
  end

  // INTERRUPT EVENTS
  // The control side samples the held events at its own edges only. In the core cycle that ends on
  // a ctl_clk edge the register is reloaded, in the other cycle new events are added to it.
  logic              toggle_sample_q;
  logic              ends_on_ctl_edge;
  logic [EVENTS-1:0] events;

  assign ends_on_ctl_edge = ctl_toggle == toggle_sample_q;
  assign events           = {record_error, overflow_event};

  always_ff @(posedge clk) begin
    toggle_sample_q <= ctl_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_events <= '0;
    end else if (ends_on_ctl_edge) begin
      irq_events <= events;
    end else begin
      irq_events <= irq_events | events;
    end
  end

endmodule
