// Arithmetic coder, stage 4: range update, renormalization and state transition.
module coder
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        group_take,
  input  logic [2:0]  group_kind,
  input  logic        ctx_valid,
  input  logic        ctx_bin,
  input  logic        term_valid,
  input  logic [2:0]  bypass_count,
  input  logic [3:0]  bypass_bins,
  input  logic [1:0]  slice_stream,
  input  logic [4:0]  raw_count,
  input  logic [31:0] raw_bits,
  input  logic [5:0]  row_index,
  input  logic        refresh,

  input  logic [6:0]  state,
  output logic [6:0]  new_state,

  output logic        step_valid,
  output logic [2:0]  step_kind,
  output logic [8:0]  step_add,           // added to low ahead of the shift
  output logic [2:0]  step_shift,         // renormalization of the leading bin
  output logic [2:0]  step_bypass_count,
  output logic [3:0]  step_bypass_bins,
  output logic [4:0]  step_raw_count,
  output logic [31:0] step_raw_bits,
  output logic [1:0]  step_slice_stream,
  output logic [5:0]  step_row_index,
  output logic        step_refresh,
  output logic [8:0]  range_value,
  output logic        busy
);

  // STAGE 4 REGISTERS
  logic        bin_valid;
  logic [2:0]  bin_kind;
  logic        bin_context;
  logic        bin_value;
  logic        bin_terminate;
  logic [2:0]  bin_bypass_count;
  logic [3:0]  bin_bypass_bins;
  logic [4:0]  bin_raw_count;
  logic [31:0] bin_raw_bits;
  logic [1:0]  bin_slice_stream;
  logic [5:0]  bin_row_index;
  logic        bin_refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end
    else begin
      bin_valid <= group_take;
    end
  end

  always_ff @(posedge clk) begin
    if (group_take) begin
      bin_kind <= group_kind;
      bin_context <= group_kind == GROUP_BINS && ctx_valid;
      bin_value <= ctx_bin;
      bin_terminate <= group_kind == GROUP_BINS && term_valid && !ctx_valid;
      bin_bypass_count <= group_kind == GROUP_BINS ? bypass_count : 3'd0;
      bin_bypass_bins <= bypass_bins;
      bin_raw_count <= raw_count;
      bin_raw_bits <= raw_bits;
      bin_slice_stream <= slice_stream;
      bin_row_index <= row_index;
      bin_refresh <= refresh;
    end
  end

  // RANGE TABLE AND LPS TRANSITION
  // ITU-T H.264, Tables 9-44 and 9-45: rangeTabLPS for quadrants 0 to 3, then transIdxLPS.
  function automatic logic [37:0] lps_entry(input logic [5:0] index);
    logic [37:0] entry;
    case (index)
      6'd0:   entry = {8'd128, 8'd176, 8'd208, 8'd240, 6'd0};
      6'd1:   entry = {8'd128, 8'd167, 8'd197, 8'd227, 6'd0};
      6'd2:   entry = {8'd128, 8'd158, 8'd187, 8'd216, 6'd1};
      6'd3:   entry = {8'd123, 8'd150, 8'd178, 8'd205, 6'd2};
      6'd4:   entry = {8'd116, 8'd142, 8'd169, 8'd195, 6'd2};
      6'd5:   entry = {8'd111, 8'd135, 8'd160, 8'd185, 6'd4};
      6'd6:   entry = {8'd105, 8'd128, 8'd152, 8'd175, 6'd4};
      6'd7:   entry = {8'd100, 8'd122, 8'd144, 8'd166, 6'd5};
      6'd8:   entry = {8'd95, 8'd116, 8'd137, 8'd158, 6'd6};
      6'd9:   entry = {8'd90, 8'd110, 8'd130, 8'd150, 6'd7};
      6'd10:  entry = {8'd85, 8'd104, 8'd123, 8'd142, 6'd8};
      6'd11:  entry = {8'd81, 8'd99, 8'd117, 8'd135, 6'd9};
      6'd12:  entry = {8'd77, 8'd94, 8'd111, 8'd128, 6'd9};
      6'd13:  entry = {8'd73, 8'd89, 8'd105, 8'd122, 6'd11};
      6'd14:  entry = {8'd69, 8'd85, 8'd100, 8'd116, 6'd11};
      6'd15:  entry = {8'd66, 8'd80, 8'd95, 8'd110, 6'd12};
      6'd16:  entry = {8'd62, 8'd76, 8'd90, 8'd104, 6'd13};
      6'd17:  entry = {8'd59, 8'd72, 8'd86, 8'd99, 6'd13};
      6'd18:  entry = {8'd56, 8'd69, 8'd81, 8'd94, 6'd15};
      6'd19:  entry = {8'd53, 8'd65, 8'd77, 8'd89, 6'd15};
      6'd20:  entry = {8'd51, 8'd62, 8'd73, 8'd85, 6'd16};
      6'd21:  entry = {8'd48, 8'd59, 8'd69, 8'd80, 6'd16};
      6'd22:  entry = {8'd46, 8'd56, 8'd66, 8'd76, 6'd18};
      6'd23:  entry = {8'd43, 8'd53, 8'd63, 8'd72, 6'd18};
      6'd24:  entry = {8'd41, 8'd50, 8'd59, 8'd69, 6'd19};
      6'd25:  entry = {8'd39, 8'd48, 8'd56, 8'd65, 6'd19};
      6'd26:  entry = {8'd37, 8'd45, 8'd54, 8'd62, 6'd21};
      6'd27:  entry = {8'd35, 8'd43, 8'd51, 8'd59, 6'd21};
      6'd28:  entry = {8'd33, 8'd41, 8'd48, 8'd56, 6'd22};
      6'd29:  entry = {8'd32, 8'd39, 8'd46, 8'd53, 6'd22};
      6'd30:  entry = {8'd30, 8'd37, 8'd43, 8'd50, 6'd23};
      6'd31:  entry = {8'd29, 8'd35, 8'd41, 8'd48, 6'd24};
      6'd32:  entry = {8'd27, 8'd33, 8'd39, 8'd45, 6'd24};
      6'd33:  entry = {8'd26, 8'd31, 8'd37, 8'd43, 6'd25};
      6'd34:  entry = {8'd24, 8'd30, 8'd35, 8'd41, 6'd26};
      6'd35:  entry = {8'd23, 8'd28, 8'd33, 8'd39, 6'd26};
      6'd36:  entry = {8'd22, 8'd27, 8'd32, 8'd37, 6'd27};
      6'd37:  entry = {8'd21, 8'd26, 8'd30, 8'd35, 6'd27};
      6'd38:  entry = {8'd20, 8'd24, 8'd29, 8'd33, 6'd28};
      6'd39:  entry = {8'd19, 8'd23, 8'd27, 8'd31, 6'd29};
      6'd40:  entry = {8'd18, 8'd22, 8'd26, 8'd30, 6'd29};
      6'd41:  entry = {8'd17, 8'd21, 8'd25, 8'd28, 6'd30};
      6'd42:  entry = {8'd16, 8'd20, 8'd23, 8'd27, 6'd30};
      6'd43:  entry = {8'd15, 8'd19, 8'd22, 8'd25, 6'd30};
      6'd44:  entry = {8'd14, 8'd18, 8'd21, 8'd24, 6'd31};
      6'd45:  entry = {8'd14, 8'd17, 8'd20, 8'd23, 6'd32};
      6'd46:  entry = {8'd13, 8'd16, 8'd19, 8'd22, 6'd32};
      6'd47:  entry = {8'd12, 8'd15, 8'd18, 8'd21, 6'd33};
      6'd48:  entry = {8'd12, 8'd14, 8'd17, 8'd20, 6'd33};
      6'd49:  entry = {8'd11, 8'd14, 8'd16, 8'd19, 6'd33};
      6'd50:  entry = {8'd11, 8'd13, 8'd15, 8'd18, 6'd34};
      6'd51:  entry = {8'd10, 8'd12, 8'd15, 8'd17, 6'd34};
      6'd52:  entry = {8'd10, 8'd12, 8'd14, 8'd16, 6'd35};
      6'd53:  entry = {8'd9, 8'd11, 8'd13, 8'd15, 6'd35};
      6'd54:  entry = {8'd9, 8'd11, 8'd12, 8'd14, 6'd35};
      6'd55:  entry = {8'd8, 8'd10, 8'd12, 8'd14, 6'd36};
      6'd56:  entry = {8'd8, 8'd9, 8'd11, 8'd13, 6'd36};
      6'd57:  entry = {8'd7, 8'd9, 8'd11, 8'd12, 6'd36};
      6'd58:  entry = {8'd7, 8'd9, 8'd10, 8'd12, 6'd37};
      6'd59:  entry = {8'd7, 8'd8, 8'd10, 8'd11, 6'd37};
      6'd60:  entry = {8'd6, 8'd8, 8'd9, 8'd11, 6'd37};
      6'd61:  entry = {8'd6, 8'd7, 8'd9, 8'd10, 6'd38};
      6'd62:  entry = {8'd6, 8'd7, 8'd8, 8'd9, 6'd38};
      6'd63:  entry = {8'd2, 8'd2, 8'd2, 8'd2, 6'd63};
      default: entry = '0;
    endcase
    return entry;
  endfunction

  logic [37:0] entry;
  logic [1:0]  quadrant;
  logic [7:0]  lps_range;
  logic [5:0]  lps_next;

  assign entry = lps_entry(state[5:0]);
  assign quadrant = range_value[7:6];
  assign lps_next = entry[5:0];

  always_comb begin
    case (quadrant)
      2'd0: lps_range = entry[37:30];
      2'd1: lps_range = entry[29:22];
      2'd2: lps_range = entry[21:14];
      default: lps_range = entry[13:6];
    endcase
  end

  // CONTEXT BIN
  logic [8:0] mps_range;
  logic       lps;
  logic [2:0] lps_shift;
  logic [8:0] lps_range_normalized;

  assign mps_range = range_value - {1'b0, lps_range};
  assign lps = bin_value != state[6];

  always_comb begin
    if (lps_range[7]) begin
      lps_shift = 3'd1;
    end
    else if (lps_range[6]) begin
      lps_shift = 3'd2;
    end
    else if (lps_range[5]) begin
      lps_shift = 3'd3;
    end
    else if (lps_range[4]) begin
      lps_shift = 3'd4;
    end
    else if (lps_range[3]) begin
      lps_shift = 3'd5;
    end
    else if (lps_range[2]) begin
      lps_shift = 3'd6;
    end
    else begin
      lps_shift = 3'd7;
    end
  end

  assign lps_range_normalized = {1'b0, lps_range} << lps_shift;

  always_comb begin
    if (!lps) begin
      new_state = {state[6], state[5:0] == 6'd62 || state[5:0] == 6'd63 ? state[5:0] : state[5:0] + 6'd1};
    end
    else if (state[5:0] == 6'd0) begin
      new_state = {!state[6], lps_next};
    end
    else begin
      new_state = {state[6], lps_next};
    end
  end

  // TERMINATE BIN
  logic [8:0] terminate_range;

  assign terminate_range = range_value - 9'd2;

  // RANGE UPDATE
  logic [8:0] range_next;
  logic [8:0] add_next;
  logic [2:0] shift_next;

  always_comb begin
    range_next = range_value;
    add_next = 9'd0;
    shift_next = 3'd0;
    if (bin_kind == GROUP_SLICE_START) begin
      range_next = 9'd510;
    end
    else if (bin_kind == GROUP_SLICE_END) begin
      add_next = terminate_range;
      shift_next = 3'd7;
    end
    else if (bin_context && lps) begin
      range_next = lps_range_normalized;
      add_next = mps_range;
      shift_next = lps_shift;
    end
    else if (bin_context) begin
      range_next = mps_range[8] ? mps_range : {mps_range[7:0], 1'b0};
      shift_next = {2'd0, !mps_range[8]};
    end
    else if (bin_terminate) begin
      range_next = terminate_range[8] ? terminate_range : {terminate_range[7:0], 1'b0};
      shift_next = {2'd0, !terminate_range[8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_value <= 9'd510;
    end
    else if (bin_valid) begin
      range_value <= range_next;
    end
  end

  // STAGE 5 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      step_kind <= bin_kind;
      step_add <= add_next;
      step_shift <= shift_next;
      step_bypass_count <= bin_bypass_count;
      step_bypass_bins <= bin_bypass_bins;
      step_raw_count <= bin_raw_count;
      step_raw_bits <= bin_raw_bits;
      step_slice_stream <= bin_slice_stream;
      step_row_index <= bin_row_index;
      step_refresh <= bin_refresh;
    end
  end

  assign busy = bin_valid || step_valid;

endmodule
