// Wrapper of the 64x64 two-port register file of the record FIFO.
module sram_64x64 #(
  parameter int WORDS = 64   // records that the FIFO expects; must be this wrapper's
) (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // A build that reads this wrapper at the other depth stops here, rather than running as a 64-record FIFO.
  depth_matches_wrapper: assert property (@(posedge write_clk) WORDS == 64);

endmodule
