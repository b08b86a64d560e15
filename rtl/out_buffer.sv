// Two-entry output buffer of the bitstream port.
module out_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [34:0] in_data,
  output logic        in_take,

  output logic        bs_valid,
  input  logic        bs_ready,
  output logic [31:0] bs_data,
  output logic        bs_last,
  output logic [1:0]  bs_bytes
);

  // bs_ready reaches only the load enables. A word is taken from the FIFO only while the
  // second entry is free, so that choice comes from flops.
  logic        spare_valid;
  logic [34:0] spare_data;
  logic [34:0] port_data;
  logic        leave;

  assign in_take = in_valid && !spare_valid;
  assign leave = bs_valid && bs_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bs_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (leave) begin
        bs_valid <= spare_valid || in_take;
        spare_valid <= 1'b0;
      end
      else if (in_take) begin
        bs_valid <= 1'b1;
        spare_valid <= bs_valid;
      end
    end
  end

  // The port register is reset so that no port shows an unknown value after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_data <= '0;
    end
    else if (leave && spare_valid) begin
      port_data <= spare_data;
    end
    else if (in_take && (leave || !bs_valid)) begin
      port_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && bs_valid && !leave) begin
      spare_data <= in_data;
    end
  end

  assign bs_last = port_data[34];
  assign bs_bytes = port_data[33:32];
  assign bs_data = port_data[31:0];

endmodule
