// Context state store: SRAM, word forwarding and the shared write port.
module ctx_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,     // stage 3: a context bin is accepted
  input  logic [9:0]  read_position,

  output logic [6:0]  state,          // stage 4: state of the bin in the coder
  input  logic [6:0]  new_state,

  input  logic        init_write,
  input  logic [6:0]  init_word,
  input  logic [62:0] init_data,
  input  logic [8:0]  init_lanes,

  output logic        busy
);

  // STAGE 3: ADDRESS AND FORWARDING COMPARE
  logic [6:0] read_word;
  logic [3:0] read_lane;

  ctx_locate u_locate (
    .position (read_position),
    .word     (read_word),
    .lane     (read_lane)
  );

  logic       coder_valid;            // a context bin is in stage 4
  logic [6:0] coder_word;
  logic [8:0] coder_lanes;            // one-hot
  logic       select_newer;
  logic       select_older;

  logic        write_valid;
  logic        write_forward;         // the write holds a coder update, not an init word
  logic [6:0]  write_word;
  logic [62:0] write_data;
  logic [8:0]  write_lanes;
  logic [62:0] older_data;

  logic hit_newer;
  logic hit_older;

  // A read is captured at the coming edge. The write port commits the word of the bin before
  // last at that same edge, where the macro returns unknown data, and the bin in stage 4
  // commits one edge later. Both words are taken from their registered merged copies.
  assign hit_newer = coder_valid && coder_word == read_word;
  assign hit_older = write_valid && write_forward && write_word == read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coder_valid <= 1'b0;
    end
    else begin
      coder_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      coder_word <= read_word;
      coder_lanes <= 9'd1 << read_lane;
      select_newer <= hit_newer;
      select_older <= hit_older && !hit_newer;
    end
  end

  // SRAM
  logic [63:0] read_data;
  logic [63:0] write_mask;

  always_comb begin
    for (int lane = 0; lane < 9; lane++) begin
      write_mask[7*lane +: 7] = {7{write_lanes[lane]}};
    end
    write_mask[63] = 1'b0;
  end

  sram_128x64 u_sram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_word),
    .write_data    ({1'b0, write_data}),
    .write_mask    (write_mask),
    .read_enable   (read_valid),
    .read_address  (read_word),
    .read_data     (read_data)
  );

  // STAGE 4: LANE AND SOURCE SELECT
  // The lane is picked from each source first with a one-hot select, because the SRAM
  // data arrives last.
  function automatic logic [6:0] lane_state(input logic [62:0] word, input logic [8:0] lanes);
    logic [6:0] picked;
    picked = '0;
    for (int lane = 0; lane < 9; lane++) begin
      picked = picked | (word[7*lane +: 7] & {7{lanes[lane]}});
    end
    return picked;
  endfunction

  logic [6:0]  memory_state;
  logic [6:0]  newer_state;
  logic [6:0]  older_state;
  logic [62:0] base_word;
  logic [62:0] merged_word;

  assign memory_state = lane_state(read_data[62:0], coder_lanes);
  assign newer_state = lane_state(write_data, coder_lanes);
  assign older_state = lane_state(older_data, coder_lanes);

  always_comb begin
    if (select_newer) begin
      state = newer_state;
    end
    else if (select_older) begin
      state = older_state;
    end
    else begin
      state = memory_state;
    end
  end

  always_comb begin
    if (select_newer) begin
      base_word = write_data;
    end
    else if (select_older) begin
      base_word = older_data;
    end
    else begin
      base_word = read_data[62:0];
    end
    for (int lane = 0; lane < 9; lane++) begin
      merged_word[7*lane +: 7] = coder_lanes[lane] ? new_state : base_word[7*lane +: 7];
    end
  end

  // WRITE PORT
  // Every context bin writes its state back, so the write registers double as the newest
  // forwarding entry and the SRAM write data comes straight from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_forward <= 1'b0;
    end
    else begin
      write_valid <= init_write || coder_valid;
      write_forward <= coder_valid && !init_write;
    end
  end

  always_ff @(posedge clk) begin
    if (init_write) begin
      write_word <= init_word;
      write_data <= init_data;
      write_lanes <= init_lanes;
    end
    else if (coder_valid) begin
      write_word <= coder_word;
      write_data <= merged_word;
      write_lanes <= coder_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_forward) begin
      older_data <= write_data;
    end
  end

  assign busy = coder_valid || write_valid;

  // CHECKS
  // A read of the word that the write port commits at the same edge must be forwarded.
  always_ff @(posedge clk) begin
    if (rst_n && read_valid && write_valid && write_word == read_word) begin
      assert (write_forward && hit_older || hit_newer)
        else $error("context read of word %0d meets an unforwarded write", read_word);
    end
    if (rst_n) begin
      assert (!(init_write && coder_valid))
        else $error("context init write while the coder runs");
    end
    if (rst_n && coder_valid) begin
      assert (!$isunknown(state))
        else $error("unknown context state in word %0d lanes %b", coder_word, coder_lanes);
    end
  end

endmodule
