// Quantized base-two logarithm: eight times the leading-one position plus the next three bits.
module log2q (
  input  logic [23:0] value,
  output logic [7:0]  result
);

  logic [4:0]  leading;
  logic [26:0] padded;

  // Zero gives position 0 and fraction 0, which is the value defined for it.
  always_comb begin
    leading = 5'd0;
    for (int i = 1; i < 24; i++) begin
      if (value[i]) begin
        leading = 5'(i);
      end
    end
  end

  assign padded = {value, 3'b000};
  assign result = {leading, padded[leading +: 3]};

endmodule
