// Byte packer, stage 7: bits to bytes, emulation prevention and 32-bit words.
module byte_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  output logic        ready,          // low while the second word of a slice end waits

  input  logic        chunk_valid,
  input  logic [4:0]  chunk_bits,
  input  logic [15:0] chunk_data,
  input  logic        chunk_raw,
  input  logic        chunk_end,
  input  logic [1:0]  chunk_stream,

  output logic        word_push,
  output logic [34:0] word_data,      // last, byte count minus one, data

  output logic        report_valid,
  output logic [1:0]  report_stream,
  output logic [23:0] report_extra_bits,

  output logic        busy
);

  // Bits that the counted bins do not cover: the flush sends ten bits for its seven
  // counted shifts and the first coded bit is not sent, which leaves two.
  localparam logic [23:0] FLUSH_EXTRA_BITS = 24'd2;

  logic [6:0]  partial;               // first bit in bit 6
  logic [2:0]  partial_count;
  logic [1:0]  zeros;
  logic [55:0] held;                  // first byte in bits [55:48]
  logic [2:0]  held_count;
  logic        end_pending;
  logic [1:0]  end_stream;
  logic [23:0] extra;

  logic take;

  assign ready = !end_pending;
  assign take = enable && !end_pending && chunk_valid;

  // BITS TO BYTES
  logic [16:0] chunk_mask;
  logic [15:0] chunk_left;
  logic [22:0] bits;
  logic [4:0]  bit_total;
  logic [1:0]  byte_count;
  logic [4:0]  pad;
  logic [22:0] bits_after;
  logic [7:0]  first_byte;
  logic [7:0]  second_byte;

  assign chunk_mask = (17'd1 << chunk_bits) - 17'd1;
  assign chunk_left = (chunk_data & chunk_mask[15:0]) << (5'd16 - chunk_bits);
  assign bits = {partial, 16'd0} | ({chunk_left, 7'd0} >> partial_count);
  assign bit_total = {2'd0, partial_count} + chunk_bits;

  // A slice ends on a byte boundary: the missing bits are zero.
  always_comb begin
    if (chunk_end) begin
      byte_count = 2'((bit_total + 5'd7) >> 3);
    end
    else begin
      byte_count = 2'(bit_total >> 3);
    end
  end

  assign pad = {byte_count, 3'd0} - bit_total;
  assign bits_after = bits << {byte_count, 3'd0};
  assign first_byte = bits[22:15];
  assign second_byte = bits[14:7];

  // EMULATION PREVENTION
  // Two bytes in give at most three out, since a prevention byte resets the zero count.
  logic [23:0] out_bytes;             // first byte in bits [23:16]
  logic [1:0]  out_count;
  logic [1:0]  zeros_next;
  logic [1:0]  prevention_count;

  // A case picks the byte slot. An indexed part-select with a variable base becomes a shift
  // by a negative amount in Yosys's netlist, and Verilator reads that shift as zero.
  function automatic logic [23:0] put_byte(input logic [23:0] bytes, input logic [1:0] slot,
                                           input logic [7:0] value);
    case (slot)
      2'd0: bytes[23:16] = value;
      2'd1: bytes[15:8] = value;
      2'd2: bytes[7:0] = value;
    endcase
    return bytes;
  endfunction

  always_comb begin
    logic [7:0] value;
    out_bytes = 24'd0;
    out_count = 2'd0;
    zeros_next = zeros;
    prevention_count = 2'd0;
    for (int index = 0; index < 2; index++) begin
      value = index == 0 ? first_byte : second_byte;
      if (index < byte_count) begin
        if (zeros_next == 2'd2 && value <= 8'd3) begin
          out_bytes = put_byte(out_bytes, out_count, 8'h03);
          out_count = out_count + 2'd1;
          prevention_count = prevention_count + 2'd1;
          zeros_next = 2'd0;
        end
        out_bytes = put_byte(out_bytes, out_count, value);
        out_count = out_count + 2'd1;
        if (value == 8'd0) begin
          zeros_next = zeros_next == 2'd2 ? 2'd2 : zeros_next + 2'd1;
        end
        else begin
          zeros_next = 2'd0;
        end
      end
    end
  end

  // WORDS
  // A full word is held back until a later byte shows that it is not the last of the slice.
  logic [55:0] merged;
  logic [3:0]  merged_count;
  logic [23:0] extra_next;

  assign merged = held | ({out_bytes, 32'd0} >> {held_count, 3'd0});
  assign merged_count = {1'b0, held_count} + {2'd0, out_count};
  assign extra_next = extra + (chunk_raw ? {19'd0, chunk_bits} : 24'd0)
                    + {19'd0, prevention_count, 3'd0}
                    + (chunk_end ? {19'd0, pad} + FLUSH_EXTRA_BITS : 24'd0);

  logic last_now;

  always_comb begin
    word_push = 1'b0;
    word_data = {1'b0, 2'd3, merged[55:24]};
    last_now = 1'b0;
    if (enable && end_pending) begin
      word_push = 1'b1;
      word_data = {1'b1, 2'(held_count - 3'd1), held[55:24]};
      last_now = 1'b1;
    end
    else if (take && merged_count >= 4'd5) begin
      word_push = 1'b1;
    end
    else if (take && chunk_end) begin
      word_push = 1'b1;
      word_data = {1'b1, 2'(merged_count - 4'd1), merged[55:24]};
      last_now = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '0;
      partial_count <= '0;
      zeros <= '0;
      held <= '0;
      held_count <= '0;
      end_pending <= 1'b0;
      extra <= '0;
    end
    else if (last_now) begin
      partial <= '0;
      partial_count <= '0;
      zeros <= '0;
      held <= '0;
      held_count <= '0;
      end_pending <= 1'b0;
      extra <= '0;
    end
    else if (take) begin
      partial <= bits_after[22:16];
      partial_count <= chunk_end ? 3'd0 : bit_total[2:0];
      zeros <= zeros_next;
      extra <= extra_next;
      if (merged_count >= 4'd5) begin
        held <= merged << 32;
        held_count <= 3'(merged_count - 4'd4);
        end_pending <= chunk_end;
      end
      else begin
        held <= merged;
        held_count <= merged_count[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && chunk_end) begin
      end_stream <= chunk_stream;
    end
  end

  // SLICE REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end
    else begin
      report_valid <= last_now;
    end
  end

  always_ff @(posedge clk) begin
    if (last_now) begin
      report_stream <= end_pending ? end_stream : chunk_stream;
      report_extra_bits <= end_pending ? extra : extra_next;
    end
  end

  assign busy = end_pending || report_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && take && chunk_end) begin
      assert (merged_count != 4'd0)
        else $error("slice ends with no byte to send");
    end
  end

endmodule
