// Context position to word and lane of the context SRAM.
module ctx_locate (
  input  logic [9:0] position,
  output logic [6:0] word,
  output logic [3:0] lane
);

  logic [21:0] product;
  logic [9:0]  word_start;
  logic [9:0]  remainder;

  // 3641 / 32768 is just above 1/9, and the error stays below one ninth for every
  // position up to 1023, so the product gives position / 9 without a divider.
  assign product = {12'd0, position} * 22'd3641;
  assign word = product[21:15];
  assign word_start = {word, 3'd0} + {3'd0, word};
  assign remainder = position - word_start;
  assign lane = remainder[3:0];

endmodule
