// Bit writer, stage 6: carry resolution over buffered bytes and runs of 0xFF.
module bit_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        item_valid,
  input  logic [38:0] item_data,
  output logic        item_pop,

  output logic        chunk_valid,
  output logic [4:0]  chunk_bits,     // 0 to 16 bits, right-aligned, first bit highest
  output logic [15:0] chunk_data,
  output logic        chunk_raw,
  output logic        chunk_end,
  output logic [1:0]  chunk_stream,

  output logic        busy
);

  localparam logic [1:0] ITEM_RAW = 2'd1;
  localparam logic [1:0] ITEM_END = 2'd2;

  // ITEM FIELDS
  logic [1:0]  item_kind;
  logic [8:0]  lead_first;
  logic [7:0]  lead_second;
  logic [1:0]  lead_count;
  logic [2:0]  tail_count;
  logic [6:0]  tail_bits;
  logic [1:0]  item_stream;
  logic [5:0]  raw_count;
  logic [31:0] raw_bits;

  assign item_kind = item_data[38:37];
  assign lead_first = item_data[8:0];
  assign lead_second = item_data[16:9];
  assign lead_count = item_data[18:17];
  assign tail_count = item_data[21:19];
  assign tail_bits = item_data[28:22];
  assign item_stream = item_data[30:29];
  assign raw_count = {1'b0, item_data[36:32]} + 6'd1;
  assign raw_bits = item_data[31:0];

  // STATE
  // pending counts the buffered byte and the 0xFF bytes after it, none of them final
  // until a lead byte other than 0xFF shows whether a carry reaches them.
  logic [7:0]  buffered;
  logic [23:0] pending;
  logic [23:0] fill_left;
  logic        fill_zero;              // a carry turned the run into 0x00 bytes
  logic [1:0]  lead_index;
  logic        raw_second;

  logic [7:0]  buffered_next;
  logic [23:0] pending_next;
  logic [23:0] fill_left_next;
  logic        fill_zero_next;
  logic [1:0]  lead_index_next;
  logic        raw_second_next;

  logic        emit_valid;
  logic [4:0]  emit_bits;
  logic [15:0] emit_data;
  logic        emit_raw;
  logic        emit_end;

  logic [8:0]  lead;
  logic [7:0]  fill_byte;
  logic        last_lead;

  assign fill_byte = fill_zero ? 8'h00 : 8'hFF;
  assign lead = lead_index == 2'd0 ? lead_first : {1'b0, lead_second};
  assign last_lead = lead_index + 2'd1 == lead_count;

  always_comb begin
    buffered_next = buffered;
    pending_next = pending;
    fill_left_next = fill_left;
    fill_zero_next = fill_zero;
    lead_index_next = lead_index;
    raw_second_next = raw_second;
    emit_valid = 1'b0;
    emit_bits = 5'd0;
    emit_data = 16'd0;
    emit_raw = 1'b0;
    emit_end = 1'b0;
    item_pop = 1'b0;

    // RUN DRAIN
    if (fill_left != 24'd0) begin
      emit_valid = 1'b1;
      if (fill_left == 24'd1) begin
        emit_bits = 5'd8;
        emit_data = {8'd0, fill_byte};
        fill_left_next = 24'd0;
      end
      else begin
        emit_bits = 5'd16;
        emit_data = {fill_byte, fill_byte};
        fill_left_next = fill_left - 24'd2;
      end
    end

    // RAW BITS
    else if (item_valid && item_kind == ITEM_RAW) begin
      emit_valid = 1'b1;
      emit_raw = 1'b1;
      if (!raw_second && raw_count > 6'd16) begin
        emit_bits = 5'(raw_count - 6'd16);
        emit_data = raw_bits[31:16];
        raw_second_next = 1'b1;
      end
      else begin
        emit_bits = raw_second ? 5'd16 : raw_count[4:0];
        emit_data = raw_bits[15:0];
        raw_second_next = 1'b0;
        item_pop = 1'b1;
      end
    end

    // LEAD BYTES
    else if (item_valid && lead_index != lead_count) begin
      if (lead == 9'h0FF) begin
        pending_next = pending + 24'd1;
      end
      else begin
        if (pending != 24'd0) begin
          emit_valid = 1'b1;
          if (pending == 24'd1) begin
            emit_bits = 5'd8;
            emit_data = {8'd0, buffered + {7'd0, lead[8]}};
          end
          else begin
            emit_bits = 5'd16;
            emit_data = {buffered + {7'd0, lead[8]}, lead[8] ? 8'h00 : 8'hFF};
            fill_left_next = pending - 24'd2;
          end
          fill_zero_next = lead[8];
        end
        buffered_next = lead[7:0];
        pending_next = 24'd1;
      end
      if (last_lead && item_kind != ITEM_END) begin
        lead_index_next = 2'd0;
        item_pop = 1'b1;
      end
      else begin
        lead_index_next = lead_index + 2'd1;
      end
    end

    // SLICE END
    // No carry can follow the flush, so the buffered byte and its run go out as they are.
    else if (item_valid && item_kind == ITEM_END && pending != 24'd0) begin
      emit_valid = 1'b1;
      if (pending == 24'd1) begin
        emit_bits = 5'd8;
        emit_data = {8'd0, buffered};
      end
      else begin
        emit_bits = 5'd16;
        emit_data = {buffered, 8'hFF};
        fill_left_next = pending - 24'd2;
      end
      fill_zero_next = 1'b0;
      buffered_next = 8'hFF;
      pending_next = 24'd0;
    end
    else if (item_valid && item_kind == ITEM_END) begin
      emit_valid = 1'b1;
      emit_bits = {2'd0, tail_count};
      emit_data = {9'd0, tail_bits};
      emit_end = 1'b1;
      lead_index_next = 2'd0;
      item_pop = 1'b1;
    end

    if (!enable) begin
      item_pop = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffered <= 8'hFF;
      pending <= '0;
      fill_left <= '0;
      fill_zero <= 1'b0;
      lead_index <= '0;
      raw_second <= 1'b0;
      chunk_valid <= 1'b0;
    end
    else if (enable) begin
      buffered <= buffered_next;
      pending <= pending_next;
      fill_left <= fill_left_next;
      fill_zero <= fill_zero_next;
      lead_index <= lead_index_next;
      raw_second <= raw_second_next;
      chunk_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && emit_valid) begin
      chunk_bits <= emit_bits;
      chunk_data <= emit_data;
      chunk_raw <= emit_raw;
      chunk_end <= emit_end;
      chunk_stream <= item_stream;
    end
  end

  assign busy = fill_left != 24'd0 || lead_index != 2'd0 || raw_second || chunk_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && enable && item_valid && lead_index != lead_count && lead != 9'h0FF) begin
      assert (!(lead[8] && buffered == 8'hFF && pending != 24'd0))
        else $error("carry into a buffered 0xFF byte");
    end
    if (rst_n && enable) begin
      assert (pending != 24'hFFFFFF)
        else $error("run of 0xFF bytes exceeds its counter");
    end
  end

endmodule
