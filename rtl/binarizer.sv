// Binarizer: turns records into groups of one context or terminate bin and up to four bypass bins.
module binarizer
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,

  output logic        group_valid,
  output logic [2:0]  group_kind,
  output logic        ctx_valid,
  output logic [9:0]  ctx_index,
  output logic        ctx_bin,
  output logic        term_valid,
  output logic        term_bin,
  output logic [2:0]  bypass_count,
  output logic [3:0]  bypass_bins,
  output logic [5:0]  slice_qp,
  output logic [1:0]  slice_stream,
  output logic        slice_codec,
  output logic [4:0]  raw_count,
  output logic [31:0] raw_bits,
  output logic [5:0]  row_index,
  output logic        refresh,
  input  logic        group_accept,
  input  logic        init_done,

  output logic        record_error,  // one-cycle pulse for a dropped record
  output logic        in_slice,
  output logic        waiting_init,
  output logic        busy
);

  // Context part of a record. Kinds without bins carry their 37 bits of fields in the bits of
  // ctx0, ctx1, ones and pattern instead (see payload_of), to avoid a payload register per stage.
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  ctx_count;     // context-coded or terminate bins still to send
    logic        term;
    logic        unary;         // bin b is 1 for b below ones
    logic        table_mode;    // bin b uses ctx0 + offset
    logic [7:0]  ones;
    logic [15:0] pattern;       // FL, TABLE and TERM bins, first bin in bit 15
    logic [5:0]  offsets;       // TABLE offsets, first in bits 5:4
    logic [9:0]  ctx0;
    logic [9:0]  ctx1;
    logic [1:0]  shift;
    logic [2:0]  cap;
  } descriptor_t;

  // One run of bypass bins: an Exp-Golomb code, or ones, an optional zero and low bits of value.
  typedef struct packed {
    logic        golomb;        // value holds the symbol plus 2^order
    logic        escape;        // four ones ahead of the code, and value is 2^order too high
    logic [3:0]  order;
    logic [16:0] value;
    logic [5:0]  ones;
    logic        zero;
    logic [4:0]  bits;
  } segment_t;

  localparam int CODE_WIDTH = 36;      // longest segment: four ones and a 30-bin Exp-Golomb code
  localparam int STRING_WIDTH = 108;   // three segments
  localparam int PAYLOAD_WIDTH = 37;

  function automatic logic [PAYLOAD_WIDTH-1:0] payload_of(input descriptor_t descriptor);
    return {descriptor.pattern[8:0], descriptor.ones, descriptor.ctx1, descriptor.ctx0};
  endfunction

  // CODEWORD OF ONE SEGMENT
  // Right-aligned with its length on top: low bits of value, then the zero, then the ones, so the
  // first bin is the highest bit of the code.
  function automatic logic [CODE_WIDTH+5:0] segment_code(input segment_t segment);
    logic [16:0] value;
    logic [4:0] top;
    logic [5:0] ones;
    logic       zero;
    logic [4:0] bits;
    logic [5:0] low;
    logic [5:0] high;
    logic [CODE_WIDTH-1:0] code;

    value = segment.escape ? segment.value - (17'd1 << segment.order) : segment.value;
    top = 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        top = 5'(i);
      end
    end

    if (segment.golomb) begin
      ones = {1'b0, top} - {2'b00, segment.order} + (segment.escape ? 6'd4 : 6'd0);
      zero = 1'b1;
      bits = top;
    end
    else begin
      ones = segment.ones;
      zero = segment.zero;
      bits = segment.bits;
    end

    low = {1'b0, bits} + {5'd0, zero};
    high = low + ones;
    for (int i = 0; i < CODE_WIDTH; i++) begin
      if (i < 17 && 6'(i) < {1'b0, bits}) begin
        code[i] = value[i];
      end
      else begin
        code[i] = (6'(i) >= low) && (6'(i) < high);
      end
    end
    return {high, code};
  endfunction

  // RECORD FIELDS
  logic [3:0]  kind;
  logic [2:0]  binarization;
  logic        bypass_flag;
  logic [9:0]  field_ctx0;
  logic [9:0]  field_ctx1;
  logic [1:0]  field_shift;
  logic [2:0]  field_cap;
  logic [3:0]  order;
  logic [7:0]  cmax;
  logic [15:0] value;

  assign kind = record_data[63:60];
  assign binarization = record_data[59:57];
  assign bypass_flag = record_data[56];
  assign field_ctx0 = record_data[55:46];
  assign field_ctx1 = record_data[45:36];
  assign field_shift = record_data[35:34];
  assign field_cap = record_data[33:31];
  assign order = record_data[30:27];
  assign cmax = record_data[26:19];
  assign value = record_data[15:0];

  // SLICE STATE
  // Kept at the decode stage, where records pass in order and one a cycle.
  logic        bins_seen;
  logic [2:0]  rice_state;

  // UNARY PREFIX AND EXP-GOLOMB VALUES
  logic        negative;
  logic [15:0] magnitude;
  logic        saturated;
  logic [7:0]  unary_ones;
  logic [7:0]  unary_count;
  logic [16:0] golomb_value;
  logic [16:0] suffix_value;

  assign negative = (binarization == BIN_UEGK_S) && value[15];
  assign magnitude = negative ? (~value + 16'd1) : value;
  assign saturated = magnitude >= {8'd0, cmax};
  assign unary_ones = saturated ? cmax : magnitude[7:0];
  assign unary_count = unary_ones + {7'd0, !saturated};
  assign golomb_value = {1'b0, value} + (17'd1 << order);
  assign suffix_value = {1'b0, magnitude} - {9'd0, cmax} + (17'd1 << order);

  // FIXED LENGTH
  logic [15:0] fixed_pattern;

  assign fixed_pattern = value << (5'd16 - cmax[4:0]);

  // TABLE MAPPING
  logic        table_ok;
  logic [1:0]  table_length;
  logic [2:0]  table_bins;
  logic [5:0]  table_offsets;

  always_comb begin
    table_ok = 1'b1;
    table_length = 2'd1;
    table_bins = 3'b000;
    table_offsets = 6'b00_00_00;
    case ({order, value})
      {4'd0, 16'd0}: begin table_length = 2'd3; table_bins = 3'b000; table_offsets = 6'b00_01_10; end
      {4'd0, 16'd1}: begin table_length = 2'd3; table_bins = 3'b011; table_offsets = 6'b00_01_11; end
      {4'd0, 16'd2}: begin table_length = 2'd3; table_bins = 3'b010; table_offsets = 6'b00_01_11; end
      {4'd0, 16'd3}: begin table_length = 2'd3; table_bins = 3'b001; table_offsets = 6'b00_01_10; end
      {4'd0, 16'd4}: begin table_length = 2'd1; table_bins = 3'b100; table_offsets = 6'b00_00_00; end
      {4'd1, 16'd0}: begin table_length = 2'd1; table_bins = 3'b100; table_offsets = 6'b00_00_00; end
      {4'd1, 16'd1}: begin table_length = 2'd2; table_bins = 3'b000; table_offsets = 6'b00_01_00; end
      {4'd1, 16'd2}: begin table_length = 2'd3; table_bins = 3'b011; table_offsets = 6'b00_01_10; end
      {4'd1, 16'd3}: begin table_length = 2'd3; table_bins = 3'b010; table_offsets = 6'b00_01_10; end
      {4'd2, 16'd0}: begin table_length = 2'd1; table_bins = 3'b100; table_offsets = 6'b00_00_00; end
      {4'd2, 16'd1}: begin table_length = 2'd2; table_bins = 3'b010; table_offsets = 6'b00_01_00; end
      {4'd2, 16'd2}: begin table_length = 2'd2; table_bins = 3'b000; table_offsets = 6'b00_01_00; end
      {4'd3, 16'd0}: begin table_length = 2'd1; table_bins = 3'b100; table_offsets = 6'b00_00_00; end
      {4'd3, 16'd1}: begin table_length = 2'd2; table_bins = 3'b010; table_offsets = 6'b00_01_00; end
      {4'd3, 16'd2}: begin table_length = 2'd3; table_bins = 3'b001; table_offsets = 6'b00_01_10; end
      {4'd3, 16'd3}: begin table_length = 2'd3; table_bins = 3'b000; table_offsets = 6'b00_01_10; end
      default: table_ok = 1'b0;
    endcase
  end

  // LEVELS
  logic        levels_first;
  logic [1:0]  level_count;
  logic [1:0]  level_base [3];
  logic [15:0] level_remaining [3];
  logic [2:0]  rice [4];
  logic [16:0] level_sum [3];
  logic        level_grows [3];
  logic        level_escape [3];
  logic [2:0]  rice_after;

  assign levels_first = record_data[59];
  assign level_count = record_data[58:57];

  always_comb begin
    rice[0] = levels_first ? 3'd0 : rice_state;
    for (int i = 0; i < 3; i++) begin
      level_base[i] = record_data[18*i+16 +: 2];
      level_remaining[i] = record_data[18*i +: 16];
      level_sum[i] = {1'b0, level_remaining[i]} + {15'd0, level_base[i]};
      level_grows[i] = level_sum[i] > (17'd3 << rice[i]);
      level_escape[i] = {1'b0, level_remaining[i]} >= (17'd4 << rice[i]);
      rice[i+1] = (level_grows[i] && rice[i] != 3'd4) ? rice[i] + 3'd1 : rice[i];
    end
    case (level_count)
      2'd1: rice_after = rice[1];
      2'd2: rice_after = rice[2];
      2'd3: rice_after = rice[3];
      default: rice_after = rice[0];
    endcase
  end

  // RECORD ERRORS
  logic kind_known;
  logic kind_allowed;
  logic sliced;          // a slice has started since reset
  logic length_error;
  logic record_fails;

  assign kind_known = (kind >= KIND_SLICE_START) && (kind <= KIND_SLICE_END);
  // A ROW_END outside a slice reports to the stream of the engine's last slice, so it needs one since reset.
  assign kind_allowed = in_slice || (kind == KIND_SLICE_START) || (kind == KIND_ROW_END && sliced);

  always_comb begin
    case (binarization)
      BIN_FL:     length_error = (cmax == 8'd0) || (cmax > 8'd16);
      BIN_TU:     length_error = (cmax == 8'd0) || (value > {8'd0, cmax}) || (bypass_flag && cmax > 8'd32);
      BIN_EGK:    length_error = 1'b0;
      BIN_UEGK:   length_error = cmax == 8'd0;
      BIN_UEGK_S: length_error = cmax == 8'd0;
      BIN_TERM:   length_error = value[0];
      BIN_TABLE:  length_error = !table_ok;
      default:    length_error = 1'b1;
    endcase
  end

  assign record_fails = !kind_known || !kind_allowed ||
                        ((kind == KIND_SE) && length_error) ||
                        ((kind == KIND_RAW) && bins_seen) ||
                        ((kind == KIND_LEVELS) && (level_count == 2'd0));

  // DESCRIPTOR AND SEGMENTS
  descriptor_t decoded;
  segment_t    decoded_segment [3];

  always_comb begin
    decoded = '0;
    decoded.ctx0 = field_ctx0;
    decoded.ctx1 = field_ctx1;
    decoded.shift = field_shift;
    decoded.cap = field_cap;
    for (int i = 0; i < 3; i++) begin
      decoded_segment[i] = '0;
    end

    case (kind)
      KIND_SLICE_START: begin
        decoded.kind = GROUP_SLICE_START;
        {decoded.pattern[8:0], decoded.ones, decoded.ctx1, decoded.ctx0} =
          {28'd0, record_data[59], record_data[52:51], record_data[58:53]};
      end
      KIND_CTU_START: begin
        decoded.kind = GROUP_CTU_START;
        {decoded.pattern[8:0], decoded.ones, decoded.ctx1, decoded.ctx0} = {36'd0, record_data[45]};
      end
      KIND_RAW: begin
        decoded.kind = GROUP_RAW;
        {decoded.pattern[8:0], decoded.ones, decoded.ctx1, decoded.ctx0} = record_data[36:0];
      end
      KIND_ROW_END: begin
        decoded.kind = GROUP_ROW_END;
        {decoded.pattern[8:0], decoded.ones, decoded.ctx1, decoded.ctx0} = {31'd0, record_data[59:54]};
      end
      KIND_SLICE_END: begin
        decoded.kind = GROUP_SLICE_END;
      end
      KIND_LEVELS: begin
        decoded.kind = GROUP_BINS;
        for (int i = 0; i < 3; i++) begin
          if (2'(i) < level_count) begin
            if (level_escape[i]) begin
              decoded_segment[i].golomb = 1'b1;
              decoded_segment[i].escape = 1'b1;
              decoded_segment[i].order = {1'b0, rice[i]} + 4'd1;
              decoded_segment[i].value = {1'b0, level_remaining[i]};
            end
            else begin
              decoded_segment[i].value = {1'b0, level_remaining[i]};
              decoded_segment[i].ones = {4'd0, 2'(level_remaining[i] >> rice[i])};
              decoded_segment[i].zero = 1'b1;
              decoded_segment[i].bits = {2'b00, rice[i]};
            end
          end
        end
      end
      default: begin
        decoded.kind = GROUP_BINS;
        case (binarization)
          BIN_FL: begin
            if (bypass_flag) begin
              decoded_segment[0].value = {1'b0, value};
              decoded_segment[0].bits = cmax[4:0];
            end
            else begin
              decoded.ctx_count = cmax;
              decoded.pattern = fixed_pattern;
            end
          end
          BIN_TU: begin
            if (bypass_flag) begin
              decoded_segment[0].ones = unary_ones[5:0];
              decoded_segment[0].zero = !saturated;
            end
            else begin
              decoded.ctx_count = unary_count;
              decoded.unary = 1'b1;
              decoded.ones = unary_ones;
            end
          end
          BIN_EGK: begin
            decoded_segment[0].golomb = 1'b1;
            decoded_segment[0].order = order;
            decoded_segment[0].value = golomb_value;
          end
          BIN_UEGK, BIN_UEGK_S: begin
            decoded.ctx_count = unary_count;
            decoded.unary = 1'b1;
            decoded.ones = unary_ones;
            if (saturated) begin
              decoded_segment[0].golomb = 1'b1;
              decoded_segment[0].order = order;
              decoded_segment[0].value = suffix_value;
            end
            if (binarization == BIN_UEGK_S && magnitude != 16'd0) begin
              decoded_segment[1].ones = {5'd0, negative};
              decoded_segment[1].zero = !negative;
            end
          end
          BIN_TERM: begin
            decoded.ctx_count = 8'd1;
            decoded.term = 1'b1;
            decoded.pattern[15] = value[0];
          end
          default: begin
            decoded.ctx_count = {6'd0, table_length};
            decoded.table_mode = 1'b1;
            decoded.pattern[15:13] = table_bins;
            decoded.offsets = table_offsets;
          end
        endcase
      end
    endcase
  end

  // DECODE REGISTER
  logic        decode_valid;
  descriptor_t decode_descriptor;
  segment_t    decode_segment [3];
  logic        code_load;
  logic        record_take;
  logic        decode_load;

  assign record_ready = !decode_valid || code_load;
  assign record_take = record_valid && record_ready;
  assign decode_load = record_take && !record_fails;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end
    else if (decode_load) begin
      decode_valid <= 1'b1;
    end
    else if (code_load) begin
      decode_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_descriptor <= decoded;
      decode_segment <= decoded_segment;
    end
  end

  // SLICE STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slice <= 1'b0;
      sliced <= 1'b0;
      bins_seen <= 1'b0;
      rice_state <= 3'd0;
      record_error <= 1'b0;
    end
    else begin
      record_error <= record_take && record_fails;
      if (record_take && !record_fails) begin
        case (kind)
          KIND_SLICE_START: begin
            in_slice <= 1'b1;
            sliced <= 1'b1;
            bins_seen <= 1'b0;
          end
          KIND_SLICE_END: begin
            in_slice <= 1'b0;
          end
          KIND_SE: begin
            bins_seen <= 1'b1;
          end
          KIND_LEVELS: begin
            bins_seen <= 1'b1;
            rice_state <= rice_after;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // SEGMENT CODES
  logic [CODE_WIDTH-1:0] encoded [3];
  logic [5:0]            encoded_length [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {encoded_length[i], encoded[i]} = segment_code(decode_segment[i]);
    end
  end

  // The shifts that join the three codes are summed here, so that the merge into the work
  // register is three shifters and an OR. Every code is moved up by pad as well, so that the
  // string ends on a whole four-bin chunk and chunk i is always one aligned nibble.
  logic [6:0] encoded_total;
  logic [1:0] encoded_pad;
  logic [6:0] encoded_shift [3];

  assign encoded_total = {1'b0, encoded_length[0]} + {1'b0, encoded_length[1]} + {1'b0, encoded_length[2]};
  assign encoded_pad = 2'd0 - encoded_total[1:0];
  assign encoded_shift[2] = {5'd0, encoded_pad};
  assign encoded_shift[1] = {1'b0, encoded_length[2]} + encoded_shift[2];
  assign encoded_shift[0] = {1'b0, encoded_length[1]} + encoded_shift[1];

  // CODE REGISTER
  logic                  code_valid;
  descriptor_t           code_descriptor;
  logic [CODE_WIDTH-1:0] code_word [3];
  logic [6:0]            code_shift [3];
  logic                  code_bypass;
  logic [4:0]            code_last_chunk;
  logic [2:0]            code_last_count;
  logic                  work_load;

  assign code_load = decode_valid && (!code_valid || work_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end
    else if (code_load) begin
      code_valid <= 1'b1;
    end
    else if (work_load) begin
      code_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (code_load) begin
      code_descriptor <= decode_descriptor;
      code_word <= encoded;
      code_shift <= encoded_shift;
      code_bypass <= encoded_total != 7'd0;
      code_last_chunk <= 5'(((encoded_total + {5'd0, encoded_pad}) >> 2) - 7'd1);
      code_last_count <= 3'd4 - {1'b0, encoded_pad};
    end
  end

  // BYPASS STRING
  logic [STRING_WIDTH-1:0] aligned;

  always_comb begin
    aligned = '0;
    for (int i = 0; i < 3; i++) begin
      aligned = aligned | ({{(STRING_WIDTH-CODE_WIDTH){1'b0}}, code_word[i]} << code_shift[i]);
    end
  end

  // WORK REGISTER
  logic                    work_valid;
  descriptor_t             work;
  logic [7:0]              bin_index;
  logic [STRING_WIDTH-1:0] bypass_string;
  logic                    bypass_left;
  logic [4:0]              chunk;          // next four-bin chunk of the string
  logic [2:0]              last_chunk_count; // bins in chunk 0

  logic       context_phase;
  logic       last_context;
  logic       attach;
  logic [3:0] chunk_bins;
  logic [2:0] chunk_count;
  logic       record_done;
  logic       group_load;
  logic       work_advance;

  assign context_phase = work.ctx_count != 8'd0;
  assign last_context = work.ctx_count == 8'd1;

  always_comb begin
    chunk_bins = 4'd0;
    for (int i = 0; i < STRING_WIDTH / 4; i++) begin
      if (chunk == 5'(i)) begin
        chunk_bins = bypass_string[4*i +: 4];
      end
    end
  end

  assign chunk_count = (chunk == 5'd0) ? last_chunk_count : 3'd4;
  assign attach = bypass_left && (!context_phase || last_context);
  assign record_done = (work.kind != GROUP_BINS) ||
                       ((!context_phase || last_context) && (!bypass_left || chunk == 5'd0));

  assign group_load = work_valid && (!waiting_init || init_done) && (!group_valid || group_accept);
  assign work_advance = group_load && record_done;
  assign work_load = code_valid && (!work_valid || work_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end
    else if (work_load) begin
      work_valid <= 1'b1;
    end
    else if (work_advance) begin
      work_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (work_load) begin
      work <= code_descriptor;
      bin_index <= 8'd0;
      bypass_string <= aligned;
      bypass_left <= code_bypass;
      chunk <= code_last_chunk;
      last_chunk_count <= code_last_count;
    end
    else if (group_load) begin
      if (context_phase) begin
        work.ctx_count <= work.ctx_count - 8'd1;
        bin_index <= bin_index + 8'd1;
        work.pattern <= {work.pattern[14:0], 1'b0};
        work.offsets <= {work.offsets[3:0], 2'b00};
      end
      if (attach) begin
        chunk <= chunk - 5'd1;
      end
    end
  end

  // NEXT CONTEXT BIN
  logic [7:0] step;
  logic [2:0] step_capped;
  logic [9:0] next_index;
  logic       next_bin;
  logic [PAYLOAD_WIDTH-1:0] payload;

  assign step = bin_index >> work.shift;
  assign step_capped = (step > {5'd0, work.cap}) ? work.cap : step[2:0];
  assign next_bin = work.unary ? (bin_index < work.ones) : work.pattern[15];

  always_comb begin
    if (work.table_mode) begin
      next_index = work.ctx0 + {8'd0, work.offsets[5:4]};
    end
    else if (bin_index == 8'd0) begin
      next_index = work.ctx0;
    end
    else begin
      next_index = work.ctx1 + {7'd0, step_capped};
    end
  end

  // GROUP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end
    else if (group_load) begin
      group_valid <= 1'b1;
    end
    else if (group_accept) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_kind <= work.kind;
      ctx_valid <= (work.kind == GROUP_BINS) && context_phase && !work.term;
      ctx_index <= next_index;
      ctx_bin <= next_bin;
      term_valid <= (work.kind == GROUP_BINS) && context_phase && work.term;
      term_bin <= work.pattern[15];
      bypass_count <= attach ? chunk_count : 3'd0;
      bypass_bins <= attach ? chunk_bins : 4'd0;
      payload <= payload_of(work);
    end
  end

  assign slice_qp = payload[5:0];
  assign slice_stream = payload[7:6];
  assign slice_codec = payload[8];
  assign raw_bits = payload[31:0];
  assign raw_count = payload[36:32];
  assign row_index = payload[5:0];
  assign refresh = payload[0];

  // INITIALIZATION WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_init <= 1'b0;
    end
    else if (group_load && work.kind == GROUP_SLICE_START) begin
      waiting_init <= 1'b1;
    end
    else if (init_done) begin
      waiting_init <= 1'b0;
    end
  end

  assign busy = decode_valid || code_valid || work_valid || group_valid || waiting_init || record_error;

endmodule
