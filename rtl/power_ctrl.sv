// Isolation, reset and root clock enable of the switched engine domain.
module power_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic [2:0] write_data,    // POWER[2:0]
  output logic       isolation,
  output logic       domain_reset,
  output logic       clock_on,
  output logic       domain_run,    // neither isolated nor in software reset
  output logic       held
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolation    <= 1'b1;
      domain_reset <= 1'b1;
      clock_on     <= 1'b0;
    end else if (write) begin
      isolation    <= write_data[0];
      domain_reset <= write_data[1];
      clock_on     <= write_data[2];
    end
  end

  assign domain_run = ~isolation & ~domain_reset;
  assign held       = isolation | domain_reset | ~clock_on;

endmodule
